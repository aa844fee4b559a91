SYNTH = gatesyn
PNR = laypnr -threads 8 -exit
SIM = poppy
EQUIV = eqcheck
EQUIV_RUN = tools/equiv.sh
