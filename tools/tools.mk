SYNTH = gatesyn
PNR = laypnr -threads 8 -exit
SIM = poppy
EQUIV = eqcheck
