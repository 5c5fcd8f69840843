# =============================================================================
# tools.mk : tool names and command lines of the flow
# =============================================================================

SYNTH      := gatesyn
PNR        := laypnr
EQUIV      := eqcheck
SIM        := poppy
LAYOUT_VIEW := openroad

THREADS    := 4

# -----------------------------------------------------------------------------
# Command lines
# -----------------------------------------------------------------------------

# Synthesis: tools/synth.tcl KEY VALUE ..
SYNTH_RUN   = $(SYNTH) tools/synth.tcl

# Layout scripts, OpenROAD Tcl, one session a stage; FLOW_HOOKS holds the
# procedures that use the layout tool's own commands
export FLOW_HOOKS := tools/hooks
PNR_RUN     = $(PNR) -exit -no_init -threads $(THREADS)

# Pictures from a DEF, which the layout tool does not draw
VIEW_RUN    = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEW) -no_init -exit

# Equivalence of a netlist with the RTL: tools/equiv.sh
EQUIV_RUN   = tools/equiv.sh
