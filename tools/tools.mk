# Command lines of synthesis, layout and equivalence

# synthesis: the script takes the output folder, the thread count and the RTL
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# word-level reference of the RTL for the equivalence check
SYNTH_REF = gatesyn ref --top mapper_slice

# layout: one Tcl script a stage
PNR = laypnr -exit
PNR_VERSION = laypnr --version

# equivalence: a job file, run in its own folder with its inputs in in/
EQUIV = eqcheck --config
EQUIV_VERSION = eqcheck --version
EQUIV_JOB = tools/equiv.yaml
