# Equivalence of each level's final netlist with its RTL, and the same
# check on a netlist with one gate changed, which must fail

include tools/equiv.mk

CI_GOALS += equiv-bank equiv-top equiv-case
