# Ibaneta-LQ build

SHELL := /bin/bash
TOP := ibaneta_lq
BUILD := build

# Size: the 64-entry block, or the 96-entry derivative with its own design description and build folders
SIZE ?= 64
ifeq ($(SIZE),64)
NAME := ibaneta_lq
DESIGN := design.json
SUFFIX :=
else ifeq ($(SIZE),96)
NAME := ibaneta_lq_96
DESIGN := design_96.json
SUFFIX := 96
else
$(error SIZE must be 64 or 96)
endif

# Speed grade: GRADE=1000 builds the 96-entry block from the released RTL for clk at 1,000 MHz, in folders of its
# own, with its own constraints and flow settings, and with the outline and pins of the released 96-entry layout
GRADE ?=
ifeq ($(GRADE),1000)
ifneq ($(SIZE),96)
$(error GRADE=1000 needs SIZE=96)
endif
NAME := ibaneta_lq_96_1000
DESIGN := design_96_1000.json
SUFFIX := 96_1000
else ifneq ($(GRADE),)
$(error GRADE must be 1000 or empty)
endif
BASE_DESIGN := $(DESIGN)
FLOW_DIR := $(BUILD)/flow$(SUFFIX)
VIEW_DIR := $(BUILD)/views$(SUFFIX)
CHECK_DIR := $(BUILD)

# Engineering change: ECO=1 edits the size's base routed database, and takes its RTL and bench from a copy of the
# tree with that change's patches of eco/ applied
# ECO 2 is a metal-only edit of release 1.5's layouts, which the current base layouts replace. Its patches and
# scripts stay in eco/, flow/, scripts/ and tools/, and they run at commit 0cf644e.
ECO ?=
BASE_FLOW_DIR := $(FLOW_DIR)
ifeq ($(ECO),1)
ECO_DIR := $(BUILD)/eco$(ECO)
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/eco$(ECO)_*.patch))
NAME := $(NAME)_eco$(ECO)
DESIGN := $(ECO_DIR)/$(BASE_DESIGN)
FLOW_DIR := $(ECO_DIR)/flow$(SUFFIX)
VIEW_DIR := $(ECO_DIR)/views$(SUFFIX)
CHECK_DIR := $(ECO_DIR)
SOURCE_PREFIX := $(ECO_SOURCE)/
else ifeq ($(ECO),2)
$(error ECO 2 edits release 1.5's layouts and runs at commit 0cf644e)
else ifneq ($(ECO),)
$(error ECO must be 1 or empty)
endif
ifneq ($(GRADE),)
ifneq ($(ECO),)
$(error GRADE and ECO do not combine)
endif
# The released 96-entry layout, whose outline and pins the grade keeps
BASE_FLOW_DIR := $(BUILD)/flow96
endif
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps

# The bench runner of the tree that the level takes, with the design description named from that tree's root
BENCH_RUN = $(PYTHON) $(SOURCE_PREFIX)tb/run_bench.py --design $(BASE_DESIGN)
THREADS ?= 4
SIGNOFF_JOBS ?= 8
# Extra sign-off options for make signoff, such as --record
SIGNOFF_FLAGS ?=
PYTHON ?= python3

# Sizing parameter, empty for the RTL's own default
ENTRIES_PER_THREAD ?=

SDC := constraints/ibaneta_lq$(if $(GRADE),_$(GRADE)).sdc
SIGNOFF_CONFIG := signoff/$(NAME).toml
POWER_CONFIG := signoff/$(NAME)_power.toml
POWER_SOURCES := signoff/$(NAME).power.toml

# Kit views
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB := $(KIT_LIB)/fakeregfile_32x46.lib

# Design sources and defines, as listed in the design description
# Synthesis and the equivalence check read a copy taken when synthesis starts, so that both see the same text
# while the sources go on changing.
RTL_FILES := $(addprefix $(SOURCE_PREFIX),\
	$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BASE_DESIGN)'))['files']))" 2>/dev/null))
DEFINES := $(shell $(PYTHON) -c "import json; d = json.load(open('$(BASE_DESIGN)')).get('defines') or {}; \
	print(' '.join(f'{k}={v}' for k, v in d.items()) if isinstance(d, dict) else ' '.join(d))" 2>/dev/null)
SOURCE_COPY := $(FLOW_DIR)/sources
RTL_COPY := $(addprefix $(SOURCE_COPY)/,$(RTL_FILES))

include tools/tools.mk

# Settings that every layout stage reads
export FLOW_DIR
export FLOW_SIZE := $(SIZE)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(SDC)
export SIGNOFF_MODE := flow
export FLOW_GRADE := $(GRADE)
export FLOW_REFERENCE_DIR := $(if $(GRADE),$(BASE_FLOW_DIR))

.PHONY: eco-equiv-released eco-equiv-released-bad eco-image spare-image base-check base-sums all synth counts floorplan place place-checks floorplan-check floorplan-check-bad power-sources cts route \
	eco finish gds views scan-shift four-state rp-ack-between-edges bench-four-state bench-four-state-bad ready-flush-bad reread-stale-bad bench-netlist reset-sweep idle-ratio hold-report bank-paths macro-checks macro-checks-bad gate-check-cases equiv early signoff ci model bench clean FORCE
.DELETE_ON_ERROR:

all: finish

$(LOG_DIR):
	mkdir -p $@

# Content stamps
# A stage reruns when the content of its scripts or settings changes, not their dates, because a fresh checkout
# gives every source a new date while the build folder is kept.
stamp = @$(PYTHON) scripts/stamp.py $@ $(1) $(foreach setting,$(2),--setting $(setting))
LAYOUT_COMMON := flow/settings.tcl tools/tools.mk tools/layout_options.tcl $(if $(GRADE),flow/settings_$(GRADE).tcl)

$(STAMP_DIR)/1_synth: FORCE $(if $(ECO),eco-source)
	$(call stamp,$(DESIGN) $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk,EPT=$(ENTRIES_PER_THREAD) DEFINES="$(DEFINES)")
$(STAMP_DIR)/2_1_floorplan: FORCE
	$(call stamp,flow/floorplan.tcl $(LAYOUT_COMMON))
$(STAMP_DIR)/2_2_scan: FORCE
	$(call stamp,flow/scan_insert.tcl $(LAYOUT_COMMON))
$(STAMP_DIR)/2_3_pins: FORCE $(if $(GRADE),$(BASE_FLOW_DIR)/6_final.def)
	$(call stamp,flow/pins.tcl $(LAYOUT_COMMON) $(if $(GRADE),$(BASE_FLOW_DIR)/2_3_pins.def,flow/pins_$(SIZE).def))
$(STAMP_DIR)/2_floorplan: FORCE
	$(call stamp,flow/pdn.tcl $(LAYOUT_COMMON))
$(STAMP_DIR)/3_place: FORCE
	$(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_report.tcl $(SDC) $(LAYOUT_COMMON))
$(STAMP_DIR)/4_cts: FORCE
	$(call stamp,flow/cts.tcl flow/corners.tcl flow/clock_report.tcl $(SDC) $(LAYOUT_COMMON))
$(STAMP_DIR)/5_route: FORCE
	$(call stamp,flow/route.tcl flow/corners.tcl $(SDC) $(LAYOUT_COMMON))
$(STAMP_DIR)/5_eco: FORCE
	$(call stamp,flow/eco.tcl flow/corners.tcl $(SDC) $(LAYOUT_COMMON))
$(STAMP_DIR)/6_final: FORCE
	$(call stamp,flow/finish.tcl flow/corners.tcl flow/clock_report.tcl $(SDC) $(LAYOUT_COMMON))
$(STAMP_DIR)/6_gds: FORCE
	$(call stamp,flow/merge_gds.py)

# Synthesis
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/1_synth | $(LOG_DIR)
	@test -n "$(RTL_FILES)" || { echo "error: no RTL files in $(DESIGN)"; exit 1; }
	rm -rf $(SOURCE_COPY)
	mkdir -p $(SOURCE_COPY)
	cp --parents $(RTL_FILES) $(SOURCE_COPY)/
	$(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/1_synth.log; exit $${PIPESTATUS[0]}

counts: $(FLOW_DIR)/1_synth.v
	$(PYTHON) scripts/cell_count.py $< --json $(FLOW_DIR)/reports/synth_counts.json
	$(PYTHON) scripts/vt_share.py $<

# Patched copy of the tree, rewritten at every call; the stages that read it compare its content
.PHONY: eco-source
eco-source:
	@test -n "$(ECO)" || { echo "eco-source: needs ECO=1"; exit 1; }
	$(PYTHON) scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_DIR)

ifneq ($(GRADE),)
# The released 96-entry layout, built by the released flow
$(BASE_FLOW_DIR)/6_final.def:
	$(MAKE) SIZE=96 GRADE= ECO= gds

# Setup of the released 96-entry routed layout under the grade's constraints, failing endpoints by class; then the
# same table for the grade's own final layout
.PHONY: released-timing grade-timing
released-timing: $(BASE_FLOW_DIR)/6_final.def | $(LOG_DIR)
	GRADE_TIMING_DIR=$(BASE_FLOW_DIR) GRADE_TIMING_SDC=$(SDC) GRADE_TIMING_OUT=$(FLOW_DIR)/reports/released_timing \
		$(PNR_RUN) -log $(LOG_DIR)/0_released_timing.log flow/grade_timing.tcl

grade-timing: $(FLOW_DIR)/6_final.def
	GRADE_TIMING_DIR=$(FLOW_DIR) GRADE_TIMING_SDC=$(SDC) GRADE_TIMING_OUT=$(FLOW_DIR)/reports/grade_timing \
		$(PNR_RUN) -log $(LOG_DIR)/6_grade_timing.log flow/grade_timing.tcl
endif

ifeq ($(ECO),)
# Floorplan, scan flops, pins and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMP_DIR)/2_1_floorplan
	$(PNR_RUN) -log $(LOG_DIR)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_1_floorplan.odb $(STAMP_DIR)/2_2_scan
	$(PNR_RUN) -log $(LOG_DIR)/2_2_scan.log flow/scan_insert.tcl

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_scan.odb $(STAMP_DIR)/2_3_pins
	$(PNR_RUN) -log $(LOG_DIR)/2_3_pins.log flow/pins.tcl

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_3_pins.odb $(STAMP_DIR)/2_floorplan
	$(PNR_RUN) -log $(LOG_DIR)/2_4_pdn.log flow/pdn.tcl

# Feed points of the grid for the drop analysis
power-sources: $(FLOW_DIR)/2_floorplan.odb
	$(PYTHON) scripts/power_sources.py $(FLOW_DIR)/feed_points.txt $(POWER_SOURCES)

# Placement, with the scan chains stitched after global placement
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMP_DIR)/3_place
	$(PNR_RUN) -log $(LOG_DIR)/3_place.log flow/place.tcl
	$(PNR_RUN) -log $(LOG_DIR)/3_place_report.log flow/place_report.tcl

$(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb

# Checks on the placed design
# A constraint that names nothing only warns in the timer, so its log is searched for those warnings.
place-checks: $(FLOW_DIR)/3_place.odb
	$(PNR_RUN) -log $(LOG_DIR)/3_place_checks.log flow/check_place.tcl
	@if grep -E 'not found\.|does nothing|names nothing' $(LOG_DIR)/3_place_checks.log; then \
		echo "place-checks: FAIL, constraints that match nothing"; exit 1; fi

floorplan-check: $(FLOW_DIR)/3_place.odb
	$(PYTHON) scripts/floorplan_check.py --floorplan $(FLOW_DIR)/2_floorplan.def \
		--placed $(FLOW_DIR)/3_place.def --chains $(FLOW_DIR)/scan_chains.txt --settings flow/settings.tcl

floorplan-check-bad:
	$(PYTHON) scripts/floorplan_check.py --floorplan tests/cases/floorplan_bad/placed.def \
		--placed tests/cases/floorplan_bad/placed.def --chains tests/cases/floorplan_bad/chains.txt \
		--settings flow/settings.tcl --expect-fail

# The floorplan and scan check on a placed copy with one chained scan flop renamed into a spare cluster
floorplan-check-spare-bad: $(FLOW_DIR)/3_place.odb
	mkdir -p $(CHECK_DIR)/spare_bad$(SUFFIX)
	$(PYTHON) tests/cases/spare_bad.py flop-renamed $(FLOW_DIR)/3_place.def $(CHECK_DIR)/spare_bad$(SUFFIX)/flop_renamed.def \
		--chains $(FLOW_DIR)/scan_chains.txt --chains-out $(CHECK_DIR)/spare_bad$(SUFFIX)/flop_renamed_chains.txt
	$(PYTHON) scripts/floorplan_check.py --floorplan $(FLOW_DIR)/2_floorplan.def \
		--placed $(CHECK_DIR)/spare_bad$(SUFFIX)/flop_renamed.def --chains $(CHECK_DIR)/spare_bad$(SUFFIX)/flop_renamed_chains.txt \
		--settings flow/settings.tcl --expect-fail \
		--expect-error 'spare flops off the chains: [0-9]+ spare flops, [0-9]+ planned .*; 1 on a chain, first spare_r0c0_sdfhx1_99$$'

# Clock tree
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(STAMP_DIR)/4_cts
	$(PNR_RUN) -log $(LOG_DIR)/4_cts.log flow/cts.tcl

# Routing
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb $(STAMP_DIR)/5_route
	$(PNR_RUN) -log $(LOG_DIR)/5_route.log flow/route.tcl

# Timing repair on the routed design
eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_route.odb $(STAMP_DIR)/5_eco
	$(PNR_RUN) -log $(LOG_DIR)/5_3_eco.log flow/eco.tcl

# Fill, final netlist and DEF
finish: $(FLOW_DIR)/6_final.def

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_eco.odb $(STAMP_DIR)/6_final
	$(PNR_RUN) -log $(LOG_DIR)/6_final.log flow/finish.tcl

else
# The released layout of the size, built by the frozen flow
$(BASE_FLOW_DIR)/6_final.def:
	$(MAKE) SIZE=$(SIZE) ECO= gds
endif

# Libraries of the proofs that read a released netlist
# Both netlists hold the SLVT buffers of the clock tree, so their library joins the list, the macro's still last.
RELEASED_EQUIV_LIBS := $(SLOW_LIBS) $(KIT_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $(MACRO_LIB)

ifeq ($(ECO),1)

$(STAMP_DIR)/6_eco1: FORCE
	$(call stamp,$(BASE_FLOW_DIR)/6_final.odb $(BASE_FLOW_DIR)/6_final.spef $(BASE_FLOW_DIR)/scan_chains.txt \
		flow/eco1.tcl flow/corners.tcl flow/clock_report.tcl $(SDC) $(LAYOUT_COMMON))

# The scripted edit of the released routed database: new cells, placement, scan, routing, fill
finish: $(FLOW_DIR)/6_final.def

$(FLOW_DIR)/6_final.def: $(BASE_FLOW_DIR)/6_final.def $(FLOW_DIR)/1_synth.v $(STAMP_DIR)/6_eco1 | $(LOG_DIR)
	ECO_BASE_DIR=$(BASE_FLOW_DIR) $(PNR_RUN) -log $(LOG_DIR)/6_eco1.log flow/eco1.tcl

# The edited netlist against the released one with CTRL[4] held at 0, from reset, by holding rp_wdata[4] at 0
eco-equiv-released: $(FLOW_DIR)/6_final.def
	TOP=$(TOP) LIBS="$(RELEASED_EQUIV_LIBS)" THREADS=$(THREADS) bash tools/equiv_released.sh \
		$(BASE_FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.v $(CHECK_DIR)/equiv_released$(SUFFIX)

# The same proof on a wrong edit whose forced mark reads CTRL[3] in place of CTRL[4], which must show a difference
# at the snooped registers. At 96 entries the search needs a longer share of a longer budget to reach it.
eco-equiv-released-bad: $(FLOW_DIR)/6_final.def
	mkdir -p $(CHECK_DIR)/equiv_released_bad$(SUFFIX)
	$(PYTHON) tests/cases/eco1_mark_reads_ctrl3.py --readers eco1_reread_all \
		$(FLOW_DIR)/6_final.v $(CHECK_DIR)/equiv_released_bad$(SUFFIX)/wrong_edit.v
	$(if $(filter 96,$(SIZE)),EQUIV_BUDGET_S=2700 EQUIV_SEARCH_S=1500) \
		TOP=$(TOP) LIBS="$(RELEASED_EQUIV_LIBS)" THREADS=$(THREADS) bash tools/equiv_released.sh \
		--expect-difference 'snooped_q' $(BASE_FLOW_DIR)/6_final.v \
		$(CHECK_DIR)/equiv_released_bad$(SUFFIX)/wrong_edit.v $(CHECK_DIR)/equiv_released_bad$(SUFFIX)/proof

# Picture of the edited layout with the new cells marked
eco-image: $(FLOW_DIR)/6_final.gds
	$(PYTHON_EXE) flow/highlight_image.py $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.def \
		$(FLOW_DIR)/reports/eco1_layout.png --cells 'eco1_|write_data_q\[4\]|control\[4\]|exempt_q'

# The floorplan and scan check on the edited layout before fill, with the released floorplan
# The region density target holds at global placement, so it is read from the released global placement.
floorplan-check: $(FLOW_DIR)/6_final.def
	$(PYTHON) scripts/floorplan_check.py --floorplan $(BASE_FLOW_DIR)/2_floorplan.def \
		--placed $(FLOW_DIR)/6_1_eco_place.def --density-def $(BASE_FLOW_DIR)/3_place.def \
		--chains $(FLOW_DIR)/scan_chains.txt --settings flow/settings.tcl
endif

# Spare cells, on the final layout or with SPARE_STAGE=place on the placed one
# An engineering change must leave every spare as the released layout had it, so ECO=1 takes the base settings.
SPARE_STAGE ?= final
ifeq ($(SPARE_STAGE),place)
SPARE_DEF := $(FLOW_DIR)/3_place.def
SPARE_INPUT := $(FLOW_DIR)/3_place.odb
else ifeq ($(SPARE_STAGE),final)
SPARE_DEF := $(FLOW_DIR)/6_final.def
SPARE_INPUT := $(SPARE_DEF)
else
$(error SPARE_STAGE must be place or final)
endif
SPARE_CHECK := $(PYTHON) scripts/spare_check.py --settings flow/settings.tcl $(if $(GRADE),--settings flow/settings_$(GRADE).tcl)
SPARE_BAD_DIR := $(CHECK_DIR)/spare_bad$(SUFFIX)/$(SPARE_STAGE)

# The bad copies that show the check failing start from a layout whose spares are all unused
SPARE_CASE_DEF := $(SPARE_DEF)

spare-check: $(SPARE_INPUT)
	$(SPARE_CHECK) $(SPARE_DEF) \
		--report $(FLOW_DIR)/reports/spare_cells$(if $(filter place,$(SPARE_STAGE)),_place).txt

# Picture of the final layout with every spare cell marked
spare-image: $(FLOW_DIR)/6_final.gds
	$(PYTHON_EXE) flow/highlight_image.py $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.def \
		$(FLOW_DIR)/reports/spare_layout.png --cells '^spare_'

# The same check on a copy with one cluster removed, and on one whose spare NAND2 drives a functional net and
# whose spare NOR2 takes a functional net on an input
spare-check-bad: $(SPARE_INPUT)
	mkdir -p $(SPARE_BAD_DIR)
	$(PYTHON) tests/cases/spare_bad.py cluster-removed $(SPARE_CASE_DEF) $(SPARE_BAD_DIR)/cluster_removed.def
	$(SPARE_CHECK) $(SPARE_BAD_DIR)/cluster_removed.def --report $(SPARE_BAD_DIR)/cluster_removed.txt --expect-fail \
		--expect-error '^clusters: .*; [0-9]+ missing: (\S+ )*spare_r0c0( |$$)'
	$(PYTHON) tests/cases/spare_bad.py spare-used $(SPARE_CASE_DEF) $(SPARE_BAD_DIR)/spare_used.def
	$(SPARE_CHECK) $(SPARE_BAD_DIR)/spare_used.def --report $(SPARE_BAD_DIR)/spare_used.txt --expect-fail \
		--expect-error '^outputs open: .*; spare used: spare_r0c0_nand2x1_4 pin Y on net \S+ with [0-9]+ other pins$$' \
		--expect-error '^inputs tied: .*; spare used: spare_r0c0_nor2x1_8 pin A on net \S+$$'

# One copy for each other item of the check, with its failure
spare_case = $(PYTHON) tests/cases/spare_bad.py $(1) $(SPARE_CASE_DEF) $(SPARE_BAD_DIR)/$(1).def && \
	$(SPARE_CHECK) $(SPARE_BAD_DIR)/$(1).def --report $(SPARE_BAD_DIR)/$(1).txt --expect-fail --expect-error '$(2)'

spare-check-items: $(SPARE_INPUT)
	mkdir -p $(SPARE_BAD_DIR)
	$(call spare_case,wrong-master,^cluster cells: 1 of the wrong master. first spare_r0c0_invx2_0 is INVx3_ASAP7_75t_R)
	$(call spare_case,extra-cell,^cluster cells: 1 extra. first spare_r0c0_invx2_99$$)
	$(call spare_case,not-fixed,^spares placed and fixed: .*; 1 not fixed. first spare_r0c0_invx2_0 PLACED$$)
	$(call spare_case,tie-shared,^tie nets: .*; tie net spare_r0c0_low0 also reaches spare_r0c1_invx2_0/A$$)
	$(call spare_case,gated-clock,^flop clocks: .*; spare used: spare_r0c0_sdfhx1_30 pin CLK on net \S+. (not on|which reaches \S+ before port) clk$$)

# A stand-in for a metal-only edit that puts a spare NAND2 and a spare inverter into functional paths, which passes
# with its list of used spares and fails without it; then three wrong edits, each failing on its own item
spare_used_case = $(PYTHON) tests/cases/spare_bad.py $(1) $(SPARE_CASE_DEF) $(SPARE_BAD_DIR)/$(1).def \
	--used-out $(SPARE_BAD_DIR)/$(1)_spares.txt && \
	$(SPARE_CHECK) $(SPARE_BAD_DIR)/$(1).def --used $(SPARE_BAD_DIR)/$(1)_spares.txt --report $(SPARE_BAD_DIR)/$(1).txt

.PHONY: spare-check-used
spare-check-used: $(SPARE_INPUT)
	mkdir -p $(SPARE_BAD_DIR)
	$(call spare_used_case,eco2-edit)
	$(SPARE_CHECK) $(SPARE_BAD_DIR)/eco2-edit.def --report $(SPARE_BAD_DIR)/eco2-edit_unlisted.txt --expect-fail \
		--expect-error '^inputs tied: .*; spare used: spare_r0c0_nand2x1_4 pin A on net \S+ and 2 more$$' \
		--expect-error '^outputs open: .*; spare used: spare_r0c0_nand2x1_4 pin Y on net eco2_net_0 with 1 other pins and 1 more$$'
	$(call spare_used_case,used-unlisted) --expect-fail \
		--expect-error '^inputs tied: .*; spare used: spare_r0c0_nor2x1_8 pin A on net \S+$$'
	$(call spare_used_case,listed-still-tied) --expect-fail \
		--expect-error '^used spares: .*; still tied: spare_r0c0_nand2x1_4 pin B on net spare_r0c0_low[0-9]+$$'
	$(call spare_used_case,listed-output-open) --expect-fail \
		--expect-error '^used spares: .*; output open: spare_r1c1_invx2_0 pin Y$$'

# GDS, merged with the kit's cell layouts
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(STAMP_DIR)/6_gds
	$(PYTHON_EXE) flow/merge_gds.py $(FLOW_DIR)/6_final.def $@

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
# The layout's die starts off the origin, so the GDS and the abstract are both moved to put its corner there. A
# FOREIGN offset would do for the abstract alone, but readers differ in its sign. build.txt names the commit and the
# database that the views came from.
views: $(FLOW_DIR)/6_final.gds
	mkdir -p $(VIEW_DIR) $(LOG_DIR) $(FLOW_DIR)/reports
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.top_cell().transform(db.DCplxTrans(-float(sys.argv[3]), -float(sys.argv[4]))); layout.write(sys.argv[2])' \
		$(FLOW_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds \
		$$(awk '$$1 == "UNITS" {units = $$4} $$1 == "DIEAREA" {print $$3 / units, $$4 / units; exit}' $(FLOW_DIR)/6_final.def)
	VIEW_DIR=$(VIEW_DIR) VIEW_STEP=layout $(PNR_RUN) -log $(LOG_DIR)/7_views_layout.log flow/views.tcl
	for corner in slow typical fast; do \
		VIEW_DIR=$(VIEW_DIR) VIEW_STEP=liberty VIEW_CORNER=$$corner \
			$(PNR_RUN) -log $(LOG_DIR)/7_views_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in func shift; do \
		VIEW_DIR=$(VIEW_DIR) VIEW_STEP=constraints VIEW_MODE=$$mode \
			$(PNR_RUN) -log $(LOG_DIR)/7_views_$$mode.log flow/views.tcl || exit 1; \
	done
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
		cd $(FLOW_DIR) && sha256sum 6_final.odb 6_final.def 6_final.gds; } > $(VIEW_DIR)/build.txt

# Read the views as the integrator will, and compare the slow model with the block's own timing
.PHONY: views-check
views-check:
	$(PYTHON) scripts/check_views.py --views $(VIEW_DIR) --def $(FLOW_DIR)/6_final.def \
		--ports $(FLOW_DIR)/reports/7_views_ports_SS.json --latency $(FLOW_DIR)/reports/7_views_latency_SS.rpt \
		$(if $(GRADE),--func-period $(GRADE))

# The same check on three spoiled copies of the port timing report, each of which must stop it with its own error
.PHONY: views-check-bad
views-check-bad:
	$(PYTHON) tests/cases/views_arrivals_bad.py $(FLOW_DIR)/reports/7_views_ports_SS.json $(CHECK_DIR)/views_bad$(SUFFIX)
	@for case in missing:'no precise arrivals' shifted:'precise arrival .* in the JSON path' \
			renamed:'precise arrivals at .*elsewhere/D'; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		$(PYTHON) scripts/check_views.py --views $(VIEW_DIR) --def $(FLOW_DIR)/6_final.def \
			--ports $(CHECK_DIR)/views_bad$(SUFFIX)/ports_$$name.json --latency $(FLOW_DIR)/reports/7_views_latency_SS.rpt \
			$(if $(GRADE),--func-period $(GRADE)) > $(CHECK_DIR)/views_bad$(SUFFIX)/$$name.log 2>&1 \
			&& { echo "views-check-bad: FAIL, the $$name case passed"; exit 1; }; \
		grep -E "check_views: ERROR, .*$$expected" $(CHECK_DIR)/views_bad$(SUFFIX)/$$name.log \
			|| { echo "views-check-bad: FAIL, the $$name case did not stop on '$$expected'"; exit 1; }; \
	done; echo "views-check-bad: PASS, 3 spoiled reports stopped the check"

# Equivalence of the placed scan netlist with the RTL
equiv: $(FLOW_DIR)/3_place.odb
	$(EQUIV_RUN) $(FLOW_DIR)/3_place.v $(CHECK_DIR)/equiv$(SUFFIX)

# Constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(CHECK_DIR)/signoff/early$(SUFFIX) -j $(SIGNOFF_JOBS)

# Protocol models
model: $(if $(ECO),eco-source)
	bash $(SOURCE_PREFIX)model/run_models.sh

# Testbench, every run
bench: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/bench$(SUFFIX) --jobs $(THREADS)

# Clock gate checks of the extra bench, each seen failing on a copy of the RTL with one gate enable broken
gate-check-cases: $(if $(ECO),eco-source)
	$(PYTHON) $(SOURCE_PREFIX)tb/gate_check_cases.py --design $(BASE_DESIGN) --work $(CHECK_DIR)/gate_check_cases$(SUFFIX) --jobs $(THREADS)
	$(BENCH_RUN) --gate-checks --four-state \
		--build-dir $(CHECK_DIR)/gate_guards$(SUFFIX)/read_once --run latency --patch tests/cases/read_once.patch \
		--expect-fail --expect-error 'gate check.*rrq request of thread [01] tag [0-9a-f]+ loaded at edge [0-9]+, but bank [0-9]+ was last read'
	$(BENCH_RUN) --gate-checks --quick-build --jobs $(THREADS) \
		--build-dir $(CHECK_DIR)/gate_guards$(SUFFIX)/no_clock --run idle --patch tests/cases/gate_guard_no_clock.patch \
		--expect-fail --expect-error 'gate check compared no enable'
	$(BENCH_RUN) --gate-checks --quick-build --jobs $(THREADS) \
		--build-dir $(CHECK_DIR)/gate_guards$(SUFFIX)/idle_short --run idle --patch tests/cases/gate_guard_idle_short.patch \
		--expect-fail --expect-error 'gate check: slice and bank gates stopped at [0-9]+ edges of the idle run'
	$(BENCH_RUN) --gate-checks --quick-build --jobs $(THREADS) \
		--build-dir $(CHECK_DIR)/gate_guards$(SUFFIX)/read_open --run latency --patch tests/cases/gate_guard_read_open.patch \
		--expect-fail --expect-error 'gate check: thread [01] bank [0-9]+ read at edge [0-9]+, and no request or flush'
	$(BENCH_RUN) --gate-checks --quick-build --jobs $(THREADS) \
		--build-dir $(CHECK_DIR)/gate_guards$(SUFFIX)/unasked --run idle --patch tests/cases/gate_guard_unasked.patch \
		--expect-fail --after-pass --expect-error 'BENCH FAIL gate check: the bench ended without asking'

# Continuous integration
ci:
	THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/ci_checks.sh

# Scan shift through every chain of the final netlist
scan-shift: $(FLOW_DIR)/6_final.def
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW_DIR)/6_final.v --chains $(FLOW_DIR)/scan_chains.txt \
		--work $(CHECK_DIR)/scan_shift$(SUFFIX) --threads $(THREADS)

# Idle power of the standard cells against the sustained workload, on the final layout
idle-ratio: $(FLOW_DIR)/6_final.gds
	$(PYTHON) scripts/idle_ratio.py --config $(POWER_CONFIG) --flow $(FLOW_DIR) --out $(CHECK_DIR)/signoff/idle_ratio$(SUFFIX) \
		--jobs $(SIGNOFF_JOBS)

# Hold by class at the fast corner, one mode a session
hold-report: $(FLOW_DIR)/6_final.def
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode $(PNR_RUN) -log $(LOG_DIR)/6_hold_$$mode.log flow/hold_report.tcl || exit 1; \
	done

# Worst paths from each bank toward the re-read and clear pins, at the slow corner
bank-paths: $(FLOW_DIR)/6_final.def
	$(PNR_RUN) -log $(LOG_DIR)/6_bank_paths.log flow/bank_paths.tcl

# The register file's setup and hold checks with their 10% margin, at both corners
macro-checks: $(FLOW_DIR)/6_final.def
	for corner in slow fast; do \
		SIGNOFF_MODE=func CHECK_CORNER=$$corner $(PNR_RUN) -log $(LOG_DIR)/6_macro_checks_$$corner.log \
			flow/macro_checks.tcl || exit 1; \
	done

# The same check on constraints without the check derate, which must fail
MACRO_BAD_DIR := $(CHECK_DIR)/macro_checks_bad$(SUFFIX)
macro-checks-bad: $(FLOW_DIR)/6_final.def
	mkdir -p $(MACRO_BAD_DIR)
	grep -v -e '-cell_check' $(SDC) > $(MACRO_BAD_DIR)/no_check_derate.sdc
	if SIGNOFF_MODE=func CHECK_CORNER=fast FLOW_SDC=$(MACRO_BAD_DIR)/no_check_derate.sdc $(PNR_RUN) \
			-log $(MACRO_BAD_DIR)/macro_checks.log flow/macro_checks.tcl; then \
		echo "macro-checks-bad: FAIL, the check passed constraints without the check derate"; exit 1; \
	fi
	grep -q 'macro_checks: FAIL fast corner, library hold time 50.00 ps' $(MACRO_BAD_DIR)/macro_checks.log \
		&& echo "macro-checks-bad: PASS, the check failed on constraints without the check derate"

# The reset run over seeds 1 to 60 on one build, failing if any seed fails
RESET_SEEDS ?= 1-60
reset-sweep: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/reset_sweep$(SUFFIX) --jobs $(THREADS) --run reset --seeds $(RESET_SEEDS)

# Every run of the main bench in four-state simulation, each at its own seed
bench-four-state: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/bench_four_state$(SUFFIX) --four-state

# Every run of the main bench in four-state simulation on a gate-level netlist, from X with the kit's cell models
NETLIST ?= $(FLOW_DIR)/1_synth.v
bench-netlist: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/bench_netlist$(SUFFIX) --four-state --netlist $(NETLIST)

# The gating run on the RTL that reads a bank once a re-read, which must lose the word to the macro's unknown data
bench-four-state-bad: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/bench_four_state_bad$(SUFFIX) --run gating --four-state \
		--patch tests/cases/read_once.patch --expect-fail --expect-error 'unknown rrq field while rrq_valid is high'

# The flush run on the RTL whose rt ready ignores the flush of its own edge, which must fail at the edge after the
# flush of the first ready case
ready-flush-bad: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/ready_flush_bad$(SUFFIX) --run flush --four-state \
		--patch tests/cases/ready_ignores_flush.patch --expect-fail \
		--expect-error 'rt0 ready one edge after the flush from [0-9a-f]+, for a request of 2 from head [0-9a-f]+'

# The flush run on the datapath that matched a re-read response by thread and tag alone, which must let the answer to
# a withdrawn request confirm the replay that took its load's tag
reread-stale-bad: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/reread_stale_bad$(SUFFIX) --run flush \
		--patch tests/cases/reread_stale_answer.patch --expect-fail --expect-error 'rt0 retired marked tag [0-9a-f]{3} without a re-read'

# Four-state simulation of the reset run, in which no control output may stay unknown, then the same run on copies
# with one reset broken each, which must fail in the part of the check that covers it
four-state: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/four_state$(SUFFIX) --run reset --four-state
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/four_state$(SUFFIX) --run reset --four-state \
		--patch tests/cases/reset_cl_valid.patch --expect-fail --expect-part ready
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/four_state$(SUFFIX) --run reset --four-state \
		--patch tests/cases/reset_cr_count.patch --expect-fail --expect-part count
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/four_state$(SUFFIX) --run reset --four-state \
		--patch tests/cases/reset_rp_ack.patch --expect-fail --expect-part rp_ack
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/four_state$(SUFFIX) --run reset --four-state \
		--patch tests/cases/reset_rrq_valid.patch --expect-fail --expect-part field

# The reset run on the register port with its old rp_ack, gated after the flop by the flag that rst_n clears, which
# must fail where rst_n drops rp_ack between two rp_clk edges
rp-ack-between-edges: $(if $(ECO),eco-source)
	$(BENCH_RUN) --build-dir $(CHECK_DIR)/four_state$(SUFFIX) --run reset --four-state \
		--patch tests/cases/rp_ack_between_edges.patch --expect-fail --expect-error 'rp_ack moved to 0 between rp_clk edges'

# Full sign-off from a clean tree, then the project's own checks
# Every check runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) clean
	$(MAKE) views
	status=0; \
	$(MAKE) base-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/cell_count.py $(FLOW_DIR)/1_synth.v || status=1; \
	$(PYTHON) scripts/vt_share.py $(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) floorplan-check || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) spare-check-bad || status=1; \
	$(MAKE) spare-check-items || status=1; \
	$(MAKE) spare-check-used || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) idle-ratio || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) hold-report || status=1; \
	$(MAKE) bank-paths || status=1; \
	$(MAKE) macro-checks || status=1; \
	$(MAKE) macro-checks-bad || status=1; \
	$(if $(ECO),$(MAKE) eco-equiv-released || status=1;) \
	exit $$status

# The base routed database of the size, which ECO 1 edits and which the flow must rebuild byte for byte
base-check: $(BASE_FLOW_DIR)/6_final.def
	@grep -F ' $(BASE_FLOW_DIR)/6_final.odb' eco/base_layouts.sha256 | sha256sum --check - \
		&& echo "base-check: PASS, $(BASE_FLOW_DIR)/6_final.odb is the recorded base layout" \
		|| { echo "base-check: FAIL, $(BASE_FLOW_DIR)/6_final.odb differs from the recorded base layout"; exit 1; }

# Record the base routed databases of both sizes, after a change to the base RTL or layout
base-sums:
	$(MAKE) SIZE=64 ECO= GRADE= gds
	$(MAKE) SIZE=96 ECO= GRADE= gds
	{ echo "# SHA-256 of the base routed databases, written by make base-sums"; \
		sha256sum $(BUILD)/flow/6_final.odb $(BUILD)/flow96/6_final.odb; } > eco/base_layouts.sha256

# Remove what this Makefile builds for the size, and sign-off's own folders for its level
# With ECO=1 or GRADE=1000 only that level's folders go, and the released layout stays.
clean:
	rm -rf $(FLOW_DIR) $(VIEW_DIR) $(CHECK_DIR)/equiv$(SUFFIX) $(CHECK_DIR)/scan_shift$(SUFFIX) \
		$(CHECK_DIR)/four_state$(SUFFIX) $(CHECK_DIR)/bench$(SUFFIX) $(CHECK_DIR)/reset_sweep$(SUFFIX)
	rm -rf $(BUILD)/signoff/$(NAME) $(CHECK_DIR)/signoff/early$(SUFFIX) $(CHECK_DIR)/signoff/idle_ratio$(SUFFIX)
	rm -rf $(CHECK_DIR)/gate_check_cases$(SUFFIX) $(CHECK_DIR)/gate_guards$(SUFFIX) \
		$(CHECK_DIR)/spare_bad$(SUFFIX) $(CHECK_DIR)/mask_cases$(SUFFIX) $(MACRO_BAD_DIR) \
		$(CHECK_DIR)/reread_stale_bad$(SUFFIX) $(CHECK_DIR)/ready_flush_bad$(SUFFIX) $(CHECK_DIR)/views_bad$(SUFFIX)
	$(if $(ECO)$(GRADE),,rm -rf $(BUILD)/ci $(BUILD)/signoff/ci_function* $(BUILD)/signoff/ci_early*)

FORCE:
