# Equivalence of each level's final netlist with its RTL, and the same
# check on a netlist with one gate changed, which must fail

include tools/equiv.mk

CI_GOALS += equiv-bank equiv-top equiv-case

# Release 1.2: the gated bank's ECO netlist against the patched RTL, and the
# patched RTL against release 1.1's, each with its bad input
CI_GOALS += equiv-gated equiv-gated-case equiv-patch equiv-patch-case
