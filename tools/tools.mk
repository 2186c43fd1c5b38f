# Tool commands

SYNTH = gatesyn
PNR   = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM   = poppy sim
EQUIV = eqcheck --config
