# Tool commands

# Synthesis
SYNTH_ENV = SYNTH_TOP=$(TOP) \
	SYNTH_OUT_DIR=$(FLOW_DIR) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIB)" \
	SYNTH_RTL="$(RTL_COPY)" \
	SYNTH_SDC=$(SDC) \
	SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_PARAMETERS="$(if $(ENTRIES_PER_THREAD),ENTRIES_PER_THREAD=$(ENTRIES_PER_THREAD))"
SYNTH_RUN = $(SYNTH_ENV) gatesyn --run-record $(FLOW_DIR)/logs/1_synth.run.json tools/synth.tcl

# Cell counts of a netlist, for the project's own scripts
CELL_COUNTS = gatesyn counts $(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) --top $(TOP)

# Place and route
# The layout scripts take OpenROAD's commands, run by the layout tool with the thread count pinned.
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)

# Pictures, from the DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Equivalence
EQUIV_RUN = STAGES=$(FLOW_DIR)/synth_stages THREADS=$(THREADS) TOP=$(TOP) DEFINES="$(DEFINES)" LIBS="$(SLOW_LIBS) $(MACRO_LIB)" RTL="$(RTL_COPY)" bash tools/equiv.sh

# Simulation, four-state
SIM_RUN = poppy sim

# Simulation of a gate-level netlist, four-state, with the cells' timing left out
SIM_NETLIST_RUN = poppy sim -nospecify
