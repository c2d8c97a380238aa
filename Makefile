# Checker implementation

LEVEL  ?= sigchk_cam

# Design sources: the checkout, or with SRC=build/src a copy of the last commit
SRC    ?= .
LEVELS := sigchk_cam sigchk_top
B      ?= build/$(LEVEL)

# Folders of the levels that the own checks and the hand-off take, and the partition whose views
# the top takes
CAM    ?= build/sigchk_cam
TOPB   ?= build/sigchk_top

# Arguments of a make of the partition from the top's make, which would otherwise inherit the
# top's folder from the command line
CAM_MAKE = LEVEL=sigchk_cam B=$(CAM) SRC=$(SRC)

include tools/tools.mk
include tools/flat_timing.mk

export NUM_CORES ?= 8
PYTHON_EXE ?= python3

.PHONY: ci bench bench-bins32 bench-forced bench-4state xcheck versions snapshot script all synth floorplan scan power place cts groute route eco final abstract check check-final check-pll fill fill-timing flat-timing scan-shift xcheck-netlist memory-writes memory-writes-level equiv image image-fill place-all ci-flow signoff clean-level FORCE
.DELETE_ON_ERROR:

all: place-all

# Kit views at the slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CORNER_slow  := slow_1p08V_125C
CORNER_typ   := typ_1p20V_25C
CORNER_fast  := fast_1p32V_m40C
SRAM_CORNER_fast := fast_1p32V_m55C

# Take the SRAM views from the kit, since the flow platform's copy of the 512x64 Liberty
# limits A_DOUT to 6.4e-14 pF where the kit's gives 0.064 pF
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_lib = $(SRAM_DIR)/lib/$(1)_$(2).lib

# Flops without a scan twin, clock gates and hold cells stay out of synthesis and repair
export DONT_USE_CELLS := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*

# Camera partition
sigchk_cam_RTL        := $(sort $(wildcard $(SRC)/rtl/lib/*.v $(SRC)/rtl/cam/*.v))
sigchk_cam_SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist
sigchk_cam_BLACKBOXES :=
sigchk_cam_BLOCK_LEFS :=
sigchk_cam_BLOCK_LIBS :=

# Checker top, with the partition and the PLL as blocks, which synthesis takes from their views
sigchk_top_RTL        := $(sort $(wildcard $(SRC)/rtl/lib/*.v $(SRC)/rtl/cam/*.v $(SRC)/rtl/top/*.v))
sigchk_top_SRAMS      := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
sigchk_top_BLACKBOXES := sigchk_cam
sigchk_top_BLOCK_LEFS := $(SRC)/views/pll130.lef $(CAM)/sigchk_cam.lef
sigchk_top_BLOCK_LIBS := $(SRC)/views/pll130_slow.lib $(CAM)/sigchk_cam_slow.lib

SRAM_LEFS  := $(foreach sram,$($(LEVEL)_SRAMS),$(call sram_lef,$(sram)))
SRAM_LIBS  := $(foreach sram,$($(LEVEL)_SRAMS),$(call sram_lib,$(sram),$(CORNER_slow)))
SDC        := $(SRC)/constraints/$(LEVEL).func.sdc
SETTINGS   := flow/common.tcl flow/settings/kit.tcl flow/settings/$(LEVEL).tcl tools/tools.mk

# Variables of the layout scripts, as the OpenROAD flow names them
export DESIGN_NAME     := $(LEVEL)
export RESULTS_DIR     := $(B)
export PLATFORM_DIR
export TECH_LEF
export SC_LEF
export ADDITIONAL_LEFS := $(SRAM_LEFS) $($(LEVEL)_BLOCK_LEFS)
export LIB_FILES       := $(CELL_LIB)
export ADDITIONAL_LIBS := $(SRAM_LIBS) $($(LEVEL)_BLOCK_LIBS)
export SDC_FILE        := $(SDC)

# Rewrite a stamp only when the hash of its inputs changes, so that make restarts
# from the first stage whose inputs differ in content, not in date
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run one stage with a log, keeping the log of a failed run
define run_stage
	@mkdir -p $(B)
	@echo "running $(1) of $(LEVEL), log in $(B)/$(1).log"
	@$(2) > $(B)/$(1).log 2>&1 || { tail -20 $(B)/$(1).log; exit 1; }
endef

# Synthesis
$(B)/synth.hash: $($(LEVEL)_RTL) $(CELL_LIB) $(SRAM_LIBS) $($(LEVEL)_BLOCK_LIBS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(DONT_USE_CELLS) $($(LEVEL)_BLACKBOXES))

$(B)/synth.v: $(B)/synth.hash
	$(call run_stage,synth,RTL_FILES="$($(LEVEL)_RTL)" BLACKBOXES="$($(LEVEL)_BLACKBOXES)" \
		LIB_FILES="$(CELL_LIB) $(SRAM_LIBS) $($(LEVEL)_BLOCK_LIBS)" \
		LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $($(LEVEL)_BLOCK_LEFS)" \
		SDC_READ_DIR=/opt/signoff $(SYNTH))
	@cat $(B)/synth_summary.rpt

# Floorplan, scan swap and power grid
$(B)/floorplan.hash: $(B)/synth.v $($(LEVEL)_BLOCK_LEFS) $($(LEVEL)_BLOCK_LIBS) $(SDC) $(SETTINGS) flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl FORCE
	$(call stamp)

$(B)/floorplan.odb: $(B)/floorplan.hash
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)

$(B)/scan.hash: $(B)/floorplan.odb $(SETTINGS) flow/scan_swap.tcl FORCE
	$(call stamp)

$(B)/scan.odb: $(B)/scan.hash
	$(call run_stage,scan,$(PNR) flow/scan_swap.tcl)

$(B)/power.hash: $(B)/scan.odb $(SETTINGS) flow/power.tcl $(wildcard flow/power_$(LEVEL)*.tcl) FORCE
	$(call stamp)

$(B)/power.odb: $(B)/power.hash
	$(call run_stage,power,$(PNR) flow/power.tcl)

# Placement with scan stitching
$(B)/place.hash: $(B)/power.odb $(SDC) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl flow/report.tcl FORCE
	$(call stamp)

$(B)/placed.odb: $(B)/place.hash
	$(call run_stage,place,$(PNR) flow/place.tcl)
	@cat $(B)/place_summary.rpt

$(B)/placed.def $(B)/placed.v: $(B)/placed.odb

# Views of each corner from the clock tree on, where repair works at the slow and fast corners
SRAM_CORNER_slow := $(CORNER_slow)
SRAM_CORNER_typ  := $(CORNER_typ)
sigchk_top_BLOCK_LIBS_AT = $(SRC)/views/pll130_$(1).lib $(CAM)/sigchk_cam_$(1).lib
corner_libs = $(subst $(CORNER_slow),$(CORNER_$(1)),$(CELL_LIB)) \
	$(foreach sram,$($(LEVEL)_SRAMS),$(call sram_lib,$(sram),$(SRAM_CORNER_$(1)))) \
	$(call $(LEVEL)_BLOCK_LIBS_AT,$(1))
CLOSURE_LIBS     := $(call corner_libs,slow) $(call corner_libs,fast)
CLOSURE_ENV       = CORNERS="slow fast" SLOW_LIB_FILES="$(call corner_libs,slow)" FAST_LIB_FILES="$(call corner_libs,fast)"
CLOSURE_SETTINGS := $(SETTINGS) flow/settings/closure.tcl $(wildcard flow/settings/$(LEVEL).closure.tcl) flow/report.tcl

# Layouts of the cells, memories and blocks
sigchk_top_BLOCK_GDS := $(CAM)/final.gds build/sigchk_top/pll130_pins.gds
export GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach sram,$($(LEVEL)_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $($(LEVEL)_BLOCK_GDS)

# The kit's layouts in a level's GDS, its blocks' memories included. The layout writer appends a
# cell that two of its GDS files hold to the first copy, so the kit's cells in the top's GDS held
# the memories' shared cells up to 192 times over and the standard cells twice, and the router's
# via cells twice: the final stage then gives each such cell its source's content once, and
# fails on a cell name that the GDS defines twice or differently (scripts/gds_cells.py)
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(sort $($(LEVEL)_SRAMS) $(if $($(LEVEL)_BLACKBOXES),$(sigchk_cam_SRAMS))),$(SRAM_DIR)/gds/$(sram).gds)

# Clock trees, global routing, detailed routing and the final layout
$(B)/cts.hash: $(B)/placed.odb $(SDC) $(CLOSURE_SETTINGS) $(CLOSURE_LIBS) flow/cts.tcl flow/macro_clocks.tcl FORCE
	$(call stamp)

$(B)/cts.odb: $(B)/cts.hash
	$(call run_stage,cts,$(CLOSURE_ENV) $(PNR) flow/cts.tcl)
	@cat $(B)/cts_summary.rpt

$(B)/groute.hash: $(B)/cts.odb $(SDC) $(CLOSURE_SETTINGS) $(CLOSURE_LIBS) flow/groute.tcl flow/block_antennas.tcl tools/pnr_hooks.tcl FORCE
	$(call stamp)

$(B)/groute.odb: $(B)/groute.hash
	$(call run_stage,groute,$(CLOSURE_ENV) $(PNR) flow/groute.tcl)
	@cat $(B)/groute_summary.rpt

$(B)/route.hash: $(B)/groute.odb $(SDC) $(CLOSURE_SETTINGS) $(CLOSURE_LIBS) flow/droute.tcl tools/pnr_hooks.tcl FORCE
	$(call stamp)

$(B)/route.odb: $(B)/route.hash
	$(call run_stage,droute,$(CLOSURE_ENV) $(PNR) flow/droute.tcl)

# Repair in functional mode and hold in shift mode, where both clocks of a partition come from
# the test clock and the crossings between its trees become timed paths. The top repairs in
# shift mode first, so that its functional repair sees the delay cells and buffers that the
# shift-mode repair adds on the bridge's crossings and the memories' pins.
SHIFT_SDC := $(SRC)/constraints/$(LEVEL).shift.sdc
ECO_SHIFT = ECO_MODE=shift SDC_FILE=$(SHIFT_SDC)

$(B)/eco.hash: $(B)/route.odb $(SDC) $(SHIFT_SDC) $(CLOSURE_SETTINGS) $(CLOSURE_LIBS) flow/eco.tcl tools/pnr_hooks.tcl FORCE
	$(call stamp,$(LEVEL))

ifeq ($(LEVEL),sigchk_top)
$(B)/eco.odb: $(B)/eco.hash
	$(call run_stage,eco_shift,ECO_FROM=route ECO_TO=eco_shift $(ECO_SHIFT) $(CLOSURE_ENV) $(PNR) flow/eco.tcl)
	$(call run_stage,eco_func,ECO_FROM=eco_shift ECO_TO=eco $(CLOSURE_ENV) $(PNR) flow/eco.tcl)
else
$(B)/eco.odb: $(B)/eco.hash
	$(call run_stage,eco_func,ECO_FROM=route ECO_TO=eco_func $(CLOSURE_ENV) $(PNR) flow/eco.tcl)
	$(call run_stage,eco_shift,ECO_FROM=eco_func ECO_TO=eco $(ECO_SHIFT) $(CLOSURE_ENV) $(PNR) flow/eco.tcl)
endif

# The PLL has no layout here, only its LEF pins
build/sigchk_top/pll130_pins.gds: views/pll130.lef scripts/pll_pins_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/pll_pins_gds.py $< $@

$(B)/final.hash: $(B)/eco.odb $(SDC) $(CLOSURE_SETTINGS) $(CLOSURE_LIBS) $(GDS_FILES) flow/final.tcl scripts/gds_cells.py tools/pnr_hooks.tcl FORCE
	$(call stamp)

$(B)/final.def: $(B)/final.hash
	$(call run_stage,final,$(CLOSURE_ENV) $(PNR) flow/final.tcl)
	$(PYTHON_EXE) scripts/gds_cells.py $(B)/final.gds --top $(LEVEL) --kit $(KIT_GDS) --block $($(LEVEL)_BLOCK_GDS)
	$(PYTHON_EXE) scripts/gds_cells.py $(B)/final.gds --top $(LEVEL) --kit $(KIT_GDS) --block $($(LEVEL)_BLOCK_GDS) --check
	@cat $(B)/final_summary.rpt

$(B)/final.gds $(B)/final.v: $(B)/final.def

# Fill of the final layout, in the GDS alone, with each layer's density at the level (flow/fill.toml).
# The top takes the partition's fill into its copy of the partition cell.
sigchk_top_FILL_INPUTS := $(CAM)/fill.gds
sigchk_top_FILL_ARGS   := --partition-gds $(CAM)/fill.gds

ifeq ($(LEVEL),sigchk_top)
$(CAM)/fill.gds: FORCE
	$(MAKE) fill $(CAM_MAKE)
endif

$(B)/fill.hash: $(B)/final.def $(B)/final.gds flow/fill.toml scripts/fill.py $($(LEVEL)_FILL_INPUTS) FORCE
	$(call stamp)

$(B)/fill.gds: $(B)/fill.hash
	$(call run_stage,fill,$(PYTHON_EXE) scripts/fill.py --gds $(B)/final.gds --def $(B)/final.def --level $(LEVEL) \
		--out $@ --report $(B)/fill.rpt --threads $(NUM_CORES) $($(LEVEL)_FILL_ARGS))
	@cat $(B)/fill.rpt

# Hold the placed design to the floorplan and scan targets
$(B)/check.hash: $(B)/placed.odb $(SDC) $(SETTINGS) flow/check_floorplan.tcl flow/check_floorplan_$(LEVEL).tcl flow/report.tcl signoff/pending tools/pnr_hooks.tcl FORCE
	$(call stamp)

$(B)/check.ok: $(B)/check.hash
	$(call run_stage,check,$(PNR) flow/check_floorplan.tcl)
	@grep -E "^(FAIL|PASS|pending|report)" $(B)/check.log
	@$(CHECK_LOG) $(B)/check.log
	@touch $@

# Hold the routed design to the same targets, and the top's PLL keep-out and analog supply to theirs
$(B)/check_final.ok: $(B)/final.def flow/check_floorplan.tcl flow/check_floorplan_$(LEVEL).tcl flow/report.tcl signoff/pending tools/pnr_hooks.tcl
	$(call run_stage,check_final,CHECK_DB=final $(PNR) flow/check_floorplan.tcl)
	@grep -E "^(FAIL|PASS|pending)" $(B)/check_final.log
	@$(CHECK_LOG) $(B)/check_final.log
	@touch $@

$(B)/check_pll.ok: $(B)/final.def $(B)/fill.gds flow/check_pll.tcl flow/check_vdda.tcl scripts/check_fill_keepout.py $(TECH_LEF) signoff/pending
	$(call run_stage,check_pll,CHECK_DB=final $(PNR) flow/check_pll.tcl)
	@grep -E "^(FAIL|PASS|pending|allowed)" $(B)/check_pll.log
	@$(CHECK_LOG) $(B)/check_pll.log
	$(PYTHON_EXE) scripts/check_fill_keepout.py $(B)/fill.gds --top $(LEVEL) --lef $(SRC)/views/pll130.lef --keepout 15.0
	@touch $@

# Abstract of a level: LEF and one timing view per corner, each in a session of its own with the
# views of its cells, memories and blocks at that corner
$(B)/abstract.hash: $(B)/eco.odb $(SDC) $(SETTINGS) flow/abstract.tcl tools/pnr_hooks.tcl $(call corner_libs,slow) $(call corner_libs,typ) $(call corner_libs,fast) FORCE
	$(call stamp)

$(B)/$(LEVEL).lef: $(B)/abstract.hash
	$(call run_stage,abstract_slow,CORNER=slow $(PNR) flow/abstract.tcl)
	$(call run_stage,abstract_typ,CORNER=typ LIB_FILES="$(call corner_libs,typ)" ADDITIONAL_LIBS= $(PNR) flow/abstract.tcl)
	$(call run_stage,abstract_fast,CORNER=fast LIB_FILES="$(call corner_libs,fast)" ADDITIONAL_LIBS= $(PNR) flow/abstract.tcl)

$(B)/$(LEVEL)_slow.lib: $(B)/$(LEVEL).lef

# Last netlist of the flow, the routed one with its scan chains, against the RTL, through the
# synthesized netlist
EQUIV_WALL_S      ?= 1200
sigchk_cam_CLOCKS := clk_chk clk_pix
sigchk_top_CLOCKS := clk_pix hclk clk_ref clk_test

$(B)/equiv.ok: $(B)/synth.v $(B)/final.v FORCE
	@rm -f $@
	$(call run_stage,equiv,EQUIV_SYNTH=$(B)/synth.v EQUIV_NETLIST=$(B)/final.v EQUIV_CLOCKS="$($(LEVEL)_CLOCKS)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
		RTL_FILES="$($(LEVEL)_RTL)" BLACKBOXES="$($(LEVEL)_BLACKBOXES)" \
		LIB_FILES="$(CELL_LIB) $(SRAM_LIBS) $($(LEVEL)_BLOCK_LIBS)" $(EQUIV))
	@tail -1 $(B)/equiv.log
	@touch $@

# Flat timing of both levels from the final netlists and each corner's extraction
FLAT_TIMING_OUT  ?= build/flat_timing
FLAT_TIMING_ARGS ?= --top-netlist $(TOPB)/final.v --partition-netlist $(CAM)/final.v \
	--top-spef $(FLAT_TIMING_OUT)/spef/sigchk_top --partition-spef $(FLAT_TIMING_OUT)/spef/sigchk_cam \
	--out $(FLAT_TIMING_OUT)

flat-timing: $(TOPB)/final.def $(CAM)/final.def
	@for level in sigchk_top sigchk_cam; do \
		mkdir -p $(FLAT_TIMING_OUT)/spef/$$level; \
	done
	@for corner in slow typ fast; do \
		ln -sfn $(CURDIR)/$(TOPB)/final_$$corner.spef $(FLAT_TIMING_OUT)/spef/sigchk_top/$$corner.spef; \
		ln -sfn $(CURDIR)/$(CAM)/final_$$corner.spef $(FLAT_TIMING_OUT)/spef/sigchk_cam/$$corner.spef; \
	done
	FLAT_TIMING_TIMER="$(FLAT_TIMING_TIMER)" scripts/flat_timing.sh $(FLAT_TIMING_ARGS)

# Timing estimate with the fill as grounded metal. A copy of each level's database takes its own
# fill as wires of VSS and is extracted as the final stage extracts; each level is then timed alone
# on that extraction and on the final one, and both levels flat on it, at the slow and fast
# corners in both modes. Sign-off's extraction reads the database, which holds no fill.
FILL_TIMING  ?= build/fill_timing
dir_sigchk_cam = $(CAM)
dir_sigchk_top = $(TOPB)
FILL_CORNERS := slow fast
fill_views = FILL_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$($(1)_SRAMS),$(call sram_lef,$(sram))) $(call handoff_block_lefs,$(1))" \
	FILL_LIBS="$(call handoff_kit_libs,$(1),$(2)) $(call handoff_block_libs,$(1),$(2))" FILL_NETLIST=$(dir_$(1))/final.v

fill-timing:
	$(MAKE) fill LEVEL=sigchk_top B=$(TOPB) CAM=$(CAM) SRC=$(SRC)
	@$(foreach level,sigchk_cam sigchk_top, \
		mkdir -p $(FILL_TIMING)/$(level) && \
		$(PYTHON_EXE) scripts/fill_rects.py $(dir_$(level))/fill.gds --top $(level) --out $(FILL_TIMING)/$(level)/rects.txt && \
		echo "running fill ground extraction of $(level), log in $(FILL_TIMING)/$(level)/ground.log" && \
		$(MAKE) -s script LEVEL=$(level) B=$(dir_$(level)) CAM=$(CAM) SCRIPT=flow/fill_ground.tcl FILL_RECTS=$(FILL_TIMING)/$(level)/rects.txt \
			FILL_GROUND_DIR=$(FILL_TIMING)/$(level) FILL_CORNERS="$(FILL_CORNERS)" > $(FILL_TIMING)/$(level)/ground.log 2>&1 || \
			{ tail -n 5 $(FILL_TIMING)/$(level)/ground.log; exit 1; };)
	@rm -f $(FILL_TIMING)/levels.txt
	@$(foreach level,sigchk_cam sigchk_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FILL_CORNERS), \
		$(foreach label,final ground, \
			log=$(FILL_TIMING)/$(level)/$(mode)_$(corner)_$(label).log; \
			FILL_LEVEL=$(level) FILL_MODE=$(mode) FILL_CORNER=$(corner) FILL_LABEL=$(label) FILL_OUT=$(FILL_TIMING)/$(level)/$(mode)_$(corner) \
			FILL_SPEF=$(if $(filter final,$(label)),$(dir_$(level))/final_$(corner).spef,$(FILL_TIMING)/$(level)/$(corner).spef) \
			FILL_SDC=constraints/$(level).$(mode).sdc $(call fill_views,$(level),$(corner)) \
			$(PNR) flow/fill_timing.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
			grep "^fill timing:" $$log | tee -a $(FILL_TIMING)/levels.txt;))))
	FLAT_TIMING_TIMER="$(FLAT_TIMING_TIMER)" scripts/flat_timing.sh --top-netlist $(TOPB)/final.v \
		--partition-netlist $(CAM)/final.v --top-spef $(FILL_TIMING)/sigchk_top \
		--partition-spef $(FILL_TIMING)/sigchk_cam --corners "$(FILL_CORNERS)" --out $(FILL_TIMING)/flat --threads $(NUM_CORES)

# Scan shift through every chain, and the control outputs after reset, of the placed or routed
# netlists
NETLIST ?= final.v

scan-shift:
	scripts/scan_shift.sh sigchk_cam $(CAM)/$(NETLIST)
	scripts/scan_shift.sh sigchk_top $(TOPB)/$(NETLIST) $(CAM)/$(NETLIST)

xcheck-netlist:
	scripts/xcheck_netlist.sh sigchk_cam $(CAM)/$(NETLIST)
	scripts/xcheck_netlist.sh sigchk_top $(TOPB)/$(NETLIST) $(CAM)/$(NETLIST)

# Registers behind the write pins of the memories that a bridged write reaches, on the top's netlist
BRIDGED_MEMORIES := u_lut_mem0 u_lut_mem1 u_lut_mem2 u_lut_mem3 u_tol_mem

memory-writes:
	$(MAKE) memory-writes-level LEVEL=sigchk_top B=$(TOPB) CAM=$(CAM) SRC=$(SRC)

memory-writes-level:
	$(MEMORY_WRITES) $(B)/$(NETLIST) $(BRIDGED_MEMORIES)

# Pictures of the placed and the routed level
runs/$(LEVEL)_placed.png: $(B)/placed.def flow/image.tcl
	$(call run_stage,image_placed,IMAGE_DEF=$< IMAGE_FILE=$@ $(VIEWER) flow/image.tcl)

runs/$(LEVEL)_final.png: $(B)/final.def flow/image.tcl
	$(call run_stage,image_final,IMAGE_DEF=$< IMAGE_FILE=$@ $(VIEWER) flow/image.tcl)

# Picture of the filled layout, Metal2, TopMetal1 and TopMetal2 with their fill and the Activ fill
runs/$(LEVEL)_fill.png: $(B)/fill.gds scripts/fill_image.py
	$(PYTHON_EXE) scripts/fill_image.py $< $@ $(if $(filter sigchk_top,$(LEVEL)),--width 1600 --height 820,--width 700 --height 1100)


# Targets by stage
synth:     $(B)/synth.v
floorplan: $(B)/floorplan.odb
scan:      $(B)/scan.odb
power:     $(B)/power.odb
place:     $(B)/placed.odb
check:     $(B)/check.ok
check-final: $(B)/check_final.ok
check-pll: $(B)/check_pll.ok
cts:       $(B)/cts.odb
groute:    $(B)/groute.odb
route:     $(B)/route.odb
eco:       $(B)/eco.odb
final:     $(B)/final.def
fill:      $(B)/fill.gds
abstract:  $(B)/$(LEVEL).lef
equiv:     $(B)/equiv.ok
image:     runs/$(LEVEL)_placed.png runs/$(LEVEL)_final.png
image-fill: runs/$(LEVEL)_fill.png

# The partition is placed and abstracted before the top
ifeq ($(LEVEL),sigchk_top)
$(CAM)/sigchk_cam.lef $(CAM)/sigchk_cam_slow.lib: FORCE
	$(MAKE) abstract $(CAM_MAKE)
endif

place-all:
	$(MAKE) place abstract LEVEL=sigchk_cam
	$(MAKE) place LEVEL=sigchk_top

# Every level at full size to its final layout, with the floorplan, scan and PLL checks; any stage
# or check that fails fails the run
ci-flow:
	@status=0; \
	$(MAKE) final check check-final abstract fill LEVEL=sigchk_cam || status=1; \
	$(MAKE) final check check-final fill check-pll LEVEL=sigchk_top || status=1; \
	exit $$status

# Copy the last commit's design sources, to build from committed files while others edit the checkout
snapshot:
	rm -rf build/src && mkdir -p build/src
	git archive HEAD rtl constraints views | tar -x -C build/src

clean-level:
	rm -rf $(B)

# Versions of the tools
versions:
	@$(TOOL_VERSIONS)

# Run one script of your own in the set-up of a level, such as a report on a saved stage, with
# the views of the slow and fast corners if SCRIPT_CORNERS is set
script:
	$(if $(SCRIPT_CORNERS),$(CLOSURE_ENV)) $(PNR) $(SCRIPT)

# Checks of every landing, as the README gives them
ci:
	scripts/ci.sh

# Every level from its sources to GDS, the own checks, then the sign-off runs
signoff:
	scripts/signoff.sh

# Bench in two-state simulation (every run of the design description), in four-state
# simulation (RUN names one run), and the four-state check of the control outputs
RUN ?= +test=workload

bench:
	tb/run_bench.sh run

# Partition runs that need 32 bins, on a copy of the sources built at that count
bench-bins32:
	BENCH_BINS=32 tb/run_cam_bench.sh layout_change short_row_rate wide_then_narrow alternate_widths narrow_then_wide_lower narrow_then_wide_upper held_width_change

# Top runs that force a race inside the design, which the sign-off bench may not reach
bench-forced:
	BENCH_BUILD=build/tb_forced tb/run_bench.sh forced

bench-4state:
	tb/run_bench.sh files
	$(SIM_BENCH) $(RUN) +period_ns=10

xcheck:
	tb/run_bench.sh files
	$(SIM_XCHECK)

# Hand-off views
# Every view of both levels and the PLL goes to one folder, with a manifest of each file's
# SHA-256, the commit and the stage log that wrote it.
HANDOFF         := build/handoff
HANDOFF_CHECK   := build/handoff_check
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
handoff_sdc_file = $(dir_$(1))/sdc/$(1).$(2).$(3).sdc
handoff_spef     = $(dir_$(1))/final_$(2).spef

handoff_views = $(1).gds:$(dir_$(1))/fill.gds:$(dir_$(1))/fill.log \
	$(1).v:$(dir_$(1))/final.v:$(dir_$(1))/final.log \
	$(1).lef:$(dir_$(1))/$(1).lef:$(dir_$(1))/abstract_slow.log \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:$(dir_$(1))/$(1)_$(corner).lib:$(dir_$(1))/abstract_$(corner).log) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef:$(call handoff_spef,$(1),$(corner)):$(dir_$(1))/final.log) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc:$(call handoff_sdc_file,$(1),$(mode),$(corner)):$(dir_$(1))/sdc/$(mode)_$(corner).log))

HANDOFF_VIEWS := $(call handoff_views,sigchk_top) $(call handoff_views,sigchk_cam) \
	pll130.lef:views/pll130.lef: pll130.v:views/pll130.v: \
	$(foreach corner,$(HANDOFF_CORNERS),pll130_$(corner).lib:views/pll130_$(corner).lib:)

# The manifest says which views changed since release 1.1
HANDOFF_SINCE ?= runs/release_1.1_views.sha256

.PHONY: handoff handoff-views handoff-check
handoff:
	$(MAKE) handoff-views

handoff-views:
	$(MAKE) final abstract fill $(CAM_MAKE)
	$(MAKE) final abstract fill LEVEL=sigchk_top B=$(TOPB) CAM=$(CAM) SRC=$(SRC)
	@$(foreach level,sigchk_cam sigchk_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		log=$(dir_$(level))/sdc/$(mode)_$(corner).log; mkdir -p $(dir_$(level))/sdc; \
		echo "writing the plain $(mode) SDC of $(level) at $(corner), log in $$log"; \
		$(call handoff_sdc,$(level),$(mode),$(corner)) > $$log 2>&1 || { tail -n 5 $$log; exit 1; };)))
	$(PYTHON_EXE) scripts/handoff.py $(HANDOFF) $(HANDOFF_VIEWS) --target handoff --since $(HANDOFF_SINCE)

# Read the views back: the GDS of each level against its LEF, the top's LEF and Liberty at each
# corner under a wrapper, timed with the top's SDC, and each level's netlist with its SPEF and SDC
# in every mode and corner. Every check runs, and any failure fails.
handoff_timing = HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_CORNER=$(1) \
	HANDOFF_CELL_LIB=$(subst $(CORNER_slow),$(CORNER_$(1)),$(CELL_LIB)) $(PNR) flow/handoff_timing.tcl

handoff_kit_libs = $(subst $(CORNER_slow),$(CORNER_$(2)),$(CELL_LIB)) \
	$(foreach sram,$($(1)_SRAMS),$(call sram_lib,$(sram),$(SRAM_CORNER_$(2))))
handoff_blocks_sigchk_top := pll130 sigchk_cam
handoff_blocks_sigchk_cam :=

# Write the plain SDC of a level, mode and corner from the committed constraints, in a session
# with the final netlist, this corner's SPEF and the blocks' views of this corner
handoff_block_lefs = $(foreach block,$(handoff_blocks_$(1)),$(if $(filter pll130,$(block)),views/pll130.lef,$(dir_$(block))/$(block).lef))
handoff_block_libs = $(foreach block,$(handoff_blocks_$(1)),$(if $(filter pll130,$(block)),views/pll130_$(2).lib,$(dir_$(block))/$(block)_$(2).lib))
handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(call handoff_sdc_file,$(1),$(2),$(3)) \
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$($(1)_SRAMS),$(call sram_lef,$(sram))) $(call handoff_block_lefs,$(1))" \
	HANDOFF_LIBS="$(call handoff_kit_libs,$(1),$(3)) $(call handoff_block_libs,$(1),$(3))" \
	HANDOFF_NETLIST=$(dir_$(1))/final.v HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	HANDOFF_CONSTRAINTS=constraints/$(1).$(2).sdc $(PNR) flow/handoff_sdc.tcl

# Read a level back in one mode and corner, with the SDC given last. The session on the plain
# SDC runs in a mount namespace in which the sign-off command's folder is an empty one, so that
# nothing of it can be sourced.
SIGNOFF_HOME := /opt/signoff
handoff_hide = unshare --map-root-user --mount sh -c 'mount --bind "$$0" $(SIGNOFF_HOME) && exec "$$@"' $(HANDOFF_CHECK)/empty
handoff_read = env HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK)/$(5) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
	HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call handoff_kit_libs,$(1),$(3))" HANDOFF_BLOCKS="$(handoff_blocks_$(1))" \
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$($(1)_SRAMS),$(call sram_lef,$(sram)))" \
	HANDOFF_SDC=$(4) HANDOFF_BUDGETS=$(HANDOFF_CHECK)/budgets_$(5)_$(1)_$(2)_$(3).txt \
	$(if $(filter plain,$(5)),HANDOFF_HIDDEN=$(SIGNOFF_HOME)/sdc.tcl) $(PNR) flow/handoff_read.tcl

handoff-check:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for level in sigchk_top sigchk_cam; do \
		$(PYTHON_EXE) scripts/handoff_gds_pins.py $(HANDOFF)/$$level.gds $(HANDOFF)/$$level.lef --top $$level || status=1; \
	done; \
	$(foreach corner,$(HANDOFF_CORNERS),echo "running handoff timing at $(corner), log in $(HANDOFF_CHECK)/timing_$(corner).log"; \
		$(call handoff_timing,$(corner)) > $(HANDOFF_CHECK)/timing_$(corner).log 2>&1 || status=1; \
		grep -E "^(FAIL|handoff timing: $(corner) (budget|pin|PASS|FAIL))" $(HANDOFF_CHECK)/timing_$(corner).log | grep -v untimed;) \
	mkdir -p $(HANDOFF_CHECK)/empty; \
	$(foreach level,sigchk_top sigchk_cam,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		log=$(HANDOFF_CHECK)/read_$(level)_$(mode)_$(corner).log; echo "running handoff read of $(level) $(mode) $(corner) on the committed constraints, log in $$log"; \
		$(call handoff_read,$(level),$(mode),$(corner),constraints/$(level).$(mode).sdc,committed) > $$log 2>&1 || status=1; \
		grep -E "^(FAIL|handoff read: $(level) )" $$log; \
		log=$(HANDOFF_CHECK)/read_plain_$(level)_$(mode)_$(corner).log; echo "running handoff read of $(level) $(mode) $(corner) on the plain SDC, sign-off files hidden, log in $$log"; \
		$(handoff_hide) $(call handoff_read,$(level),$(mode),$(corner),$(HANDOFF)/$(level).$(mode).$(corner).sdc,plain) > $$log 2>&1 || status=1; \
		grep -E "^(FAIL|handoff read: $(level) )" $$log; \
		$(PYTHON_EXE) scripts/handoff_budgets.py --label "$(level) $(mode) $(corner)" \
			$(HANDOFF_CHECK)/budgets_committed_$(level)_$(mode)_$(corner).txt \
			$(HANDOFF_CHECK)/budgets_plain_$(level)_$(mode)_$(corner).txt || status=1;))) \
	exit $$status
