SYNTH = gatesyn
PNR = laypnr -threads 8 -exit
SIM = poppy
EQUIV = eqcheck
EQUIV_RUN = tools/equiv.sh
SIM_SCAN = tools/sim_scan.sh
SIM_RESET_X = tools/sim_reset_x.sh
SIM_MARKER_LATENCY = tools/sim_marker_latency.sh
