# ECO
# Registers whose next state differs between two netlists, by an equivalence check of both cut at their registers.
ECO_CHANGES_RUN = TOP=$(TOP) LIBS="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" CLOCKS="$(EQ_CLOCKS)" THREADS=$(THREADS) \
    BUDGET_S=$(EQ_BUDGET_S) tools/eco_changes.sh
ECO_CHANGES_SCRIPTS := tools/eco_changes.sh tools/eqcheck_cut.yaml

# Hook of the patch stage's repair on placement estimates.
ECO_HOOKS = ECO_REPAIR_HOOK=tools/eco_repair.tcl
