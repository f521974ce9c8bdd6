# commands of the synthesis, layout, simulation and equivalence tools; versions and roles are in tools/README.rst

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_init -no_splash -exit -threads
SIMULATE = poppy sim
PROVE_EQUAL = tools/prove_equal.sh

# layout commands of the tool's own, which the top's settings source
export LAYOUT_HOOKS = tools/layout_hooks.tcl
