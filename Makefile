BUILD ?= build
THREADS ?= 8

include tools/tools.mk

LEVELS := plh_lane plh_top

define newline


endef

all: lane-place top-place
.PHONY: all

# kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CORNER := slow_1p08V_125C
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER).lib
FAST_CORNER := fast_1p32V_m40C
SRAM_FAST_CORNER := fast_1p32V_m55C
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib
CAPTURE := RM_IHPSG13_2P_256x32_c2_bm_bist
CENSUS := RM_IHPSG13_1P_512x64_c2_bm_bist
SDC_HELPERS := /opt/signoff

# cells that synthesis must leave alone: clock gates are instantiated, every
# flop needs a scan twin, and the rest is for fill, hold and antennas
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

design_json = $(if $(filter plh_lane,$(1)),designs/plh_lane.json,design.json)
rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))

MACRO_LEFS_plh_lane := $(SRAM_DIR)/lef/$(CAPTURE).lef
MACRO_LIBS_plh_lane := $(SRAM_DIR)/lib/$(CAPTURE)_$(CORNER).lib
MACRO_LEFS_plh_top := $(PLATFORM_DIR)/lef/$(CENSUS).lef $(BUILD)/plh_lane/views/plh_lane.lef
MACRO_LIBS_plh_top := $(PLATFORM_DIR)/lib/$(CENSUS)_$(CORNER).lib $(BUILD)/plh_lane/views/plh_lane_$(CORNER).lib
MACRO_LIBS_FAST_plh_lane := $(SRAM_DIR)/lib/$(CAPTURE)_$(SRAM_FAST_CORNER).lib
MACRO_LIBS_FAST_plh_top := $(PLATFORM_DIR)/lib/$(CENSUS)_$(SRAM_FAST_CORNER).lib $(BUILD)/plh_lane/views/plh_lane_$(FAST_CORNER).lib
MACRO_GDS_plh_lane := $(SRAM_DIR)/gds/$(CAPTURE).gds
MACRO_GDS_plh_top := $(PLATFORM_DIR)/gds/$(CENSUS).gds $(BUILD)/plh_lane/final.gds
SYNTH_LIBS_plh_lane := $(CELL_LIB) $(MACRO_LIBS_plh_lane)
SYNTH_LIBS_plh_top := $(CELL_LIB) $(PLATFORM_DIR)/lib/$(CENSUS)_$(CORNER).lib
BLACKBOXES_plh_lane :=
BLACKBOXES_plh_top := plh_lane

# the lane is laid out once, at its default CARRIERS; the top's netlist names
# it bare, after each instance's values are held to these
HARD_BLOCKS_plh_lane :=
HARD_BLOCKS_plh_top := plh_lane:CARRIERS=6

script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# content stamps: a stage runs again only when the bytes of its inputs change
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

FORCE:

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_NETLIST := $$($(1)_DIR)/synth/$(1).v
$(1)_LEFS := $(TECH_LEF) $(CELL_LEF) $$(MACRO_LEFS_$(1))
$(1)_LIBERTY := $(CELL_LIB) $$(MACRO_LIBS_$(1))
$(1)_LIBERTY_FAST := $(CELL_LIB_FAST) $$(MACRO_LIBS_FAST_$(1))
$(1)_SDC := constraints/$(1).func.sdc

$$($(1)_DIR)/synth.stamp: $$(call rtl_files,$(1)) $$($(1)_SDC) tools/synth.tcl flow/box_parameters.py $$(SYNTH_LIBS_$(1)) FORCE
	$$(call stamp,$$(SYNTH_VERSION) $$(value synthesize) $$(DONT_USE) $$(BLACKBOXES_$(1)) $$(HARD_BLOCKS_$(1)))

$$($(1)_NETLIST): $$($(1)_DIR)/synth.stamp
	@mkdir -p $$($(1)_DIR)/synth/reports $$($(1)_DIR)/logs
	rm -rf $$($(1)_DIR)/synth/stages
	DESIGN=$(1) RTL_FILES="$$(call rtl_files,$(1))" SDC=$$($(1)_SDC) LIBERTY="$$(SYNTH_LIBS_$(1))" \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) BLACKBOXES="$$(BLACKBOXES_$(1))" NETLIST=$$(@:.v=.boxes.v) \
	STAGES=$$($(1)_DIR)/synth/stages REPORTS=$$($(1)_DIR)/synth/reports THREADS=$(THREADS) \
	DONT_USE="$(DONT_USE)" RESET=rst_n SDC_HELPERS=$(SDC_HELPERS) $$(call synthesize,$$($(1)_DIR)/logs/synth.log)
	python3 flow/box_parameters.py $$(@:.v=.boxes.v) $$@ $$(foreach block,$$(HARD_BLOCKS_$(1)),--box $$(block))

$(subst plh_,,$(1))-synth: $$($(1)_NETLIST)
endef

# $(call stage,level,name,number,input[,plan]); a stage given the plan reads
# its layout margins from it; TOP_ROUTE_RESERVE holds back a further share of
# every signal layer in the top's routing, to show the room that it has left
TOP_ROUTE_RESERVE ?=
ROUTE_RESERVE_plh_top = $(TOP_ROUTE_RESERVE)
define stage_rules
$$($(1)_DIR)/$(3)_$(2).stamp: $$(call script,$(1),$(2)) flow/common.tcl flow/spares.tcl flow/$(1)/settings.tcl $$($(1)_SDC) \
        doc/interface.rst $(5) $(4) $$($(1)_LEFS) $$($(1)_LIBERTY) $$($(1)_LIBERTY_FAST) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(value place_and_route)$$(if $$(ROUTE_RESERVE_$(1)), reserve $$(ROUTE_RESERVE_$(1))))

$$($(1)_DIR)/$(3)_$(2).def: $$($(1)_DIR)/$(3)_$(2).stamp
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	DESIGN=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$$($(1)_LEFS)" LIBERTY="$$($(1)_LIBERTY)" \
	LIBERTY_FAST="$$($(1)_LIBERTY_FAST)" NETLIST=$$($(1)_NETLIST) SDC=$$($(1)_SDC) SPEC=doc/interface.rst $(if $(5),PLAN=$(5)) STAGE_IN=$(4) STAGE_OUT=$$@ \
	STAGE_NETLIST=$$(@:.def=.v) REPORTS=$$($(1)_DIR)/reports $$(if $$(ROUTE_RESERVE_$(1)),ROUTE_RESERVE=$$(ROUTE_RESERVE_$(1))) \
	$$(call place_and_route,$$(call script,$(1),$(2)),$$($(1)_DIR)/logs/$(3)_$(2).log)

$(subst plh_,,$(1))-$(subst _,-,$(2)): $$($(1)_DIR)/$(3)_$(2).def
.PHONY: $(subst plh_,,$(1))-$(subst _,-,$(2))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,1,$$($(level)_NETLIST))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pins,2,$$($(level)_DIR)/1_floorplan.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),macros,3,$$($(level)_DIR)/2_pins.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),scan,4,$$($(level)_DIR)/3_macros.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,5,$$($(level)_DIR)/4_scan.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),global_place,6,$$($(level)_DIR)/5_pdn.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),stitch,7,$$($(level)_DIR)/6_global_place.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),repair,8,$$($(level)_DIR)/7_stitch.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,9,$$($(level)_DIR)/8_repair.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),global_route,10,$$($(level)_DIR)/9_cts.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,11,$$($(level)_DIR)/10_global_route.def)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),eco,12,$$($(level)_DIR)/11_route.def,doc/spec.rst)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),final,13,$$($(level)_DIR)/12_eco.def)))

# Release 1.6, whose base layers release 1.7 keeps: its sources taken from
# its own commit and laid out at its pinned thread count, in a folder of the
# build, and held to the digests of its final DEFs in its record before any
# change is made on them
BASE_COMMIT := faa293a
BASE_THREADS := 8
BASE_DIR = $(BUILD)/base
BASE_BUILD = $(BASE_DIR)/build
BASE_SHA256_plh_lane := 611df6ddd8934c56d54822145bd261fd9e82e67d5691aa7a3a374a0820f952bc
BASE_SHA256_plh_top := 6ad7727f7f0f0846391d172156fc8783889b8ee279c16b33bd37d4efefe2ceba
BASE_LAYOUTS := $(foreach level,$(LEVELS),$(BASE_BUILD)/$(level)/final.def $(BASE_BUILD)/$(level)/final.v \
    $(BASE_BUILD)/$(level)/final.gds $(BASE_BUILD)/$(level)/6_global_place.def $(BASE_BUILD)/$(level)/8_repair.def)

$(BASE_DIR)/source.stamp:
	rm -rf $(BASE_DIR)/source && mkdir -p $(BASE_DIR)/source
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	git rev-parse $(BASE_COMMIT) > $@

$(BASE_LAYOUTS) &: $(BASE_DIR)/source.stamp
	$(MAKE) -C $(BASE_DIR)/source lane-final top-final BUILD=$(abspath $(BASE_BUILD)) THREADS=$(BASE_THREADS) \
	    > $(BASE_DIR)/build.log 2>&1 || { tail -30 $(BASE_DIR)/build.log; exit 1; }
	$(foreach level,$(LEVELS),echo "$(BASE_SHA256_$(level))  $(BASE_BUILD)/$(level)/final.def" | sha256sum -c$(newline))

base: $(BASE_LAYOUTS)
.PHONY: base

# the change of release 1.7 on each level's final layout of release 1.6:
# the level's patch moves pins between nets and takes spare cells into use,
# and the nets that it changes are routed again
define metal_eco_rules
$$($(1)_DIR)/14_metal_eco.stamp: flow/metal_eco.tcl flow/$(1)/metal_eco_patch.tcl flow/common.tcl flow/spares.tcl \
        flow/$(1)/settings.tcl $$($(1)_SDC) $(BASE_BUILD)/$(1)/final.def $$($(1)_LEFS) $$($(1)_LIBERTY) $$($(1)_LIBERTY_FAST) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(value place_and_route))

$$($(1)_DIR)/14_metal_eco.def: $$($(1)_DIR)/14_metal_eco.stamp
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	DESIGN=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$$($(1)_LEFS)" LIBERTY="$$($(1)_LIBERTY)" \
	LIBERTY_FAST="$$($(1)_LIBERTY_FAST)" SDC=$$($(1)_SDC) SPEC=doc/interface.rst STAGE_IN=$(BASE_BUILD)/$(1)/final.def \
	PATCH=flow/$(1)/metal_eco_patch.tcl STAGE_OUT=$$@ STAGE_NETLIST=$$(@:.def=.v) REPORTS=$$($(1)_DIR)/reports \
	$$(call place_and_route,flow/metal_eco.tcl,$$($(1)_DIR)/logs/14_metal_eco.log)

$(subst plh_,,$(1))-metal-eco: $$($(1)_DIR)/14_metal_eco.def
.PHONY: $(subst plh_,,$(1))-metal-eco
endef

$(foreach level,$(LEVELS),$(eval $(call metal_eco_rules,$(level))))

# final layout: DEF and netlist of the metal-only change, and the GDS with
# the kit's cells and memories merged in by KLayout
define final_rules
$$($(1)_DIR)/final.def: $$($(1)_DIR)/14_metal_eco.def
	cmp -s $$< $$@ || cp $$< $$@
	cp $$(<:.def=.v) $$(@:.def=.v)

$$($(1)_DIR)/gds.stamp: $$($(1)_DIR)/final.def flow/merge_gds.py $$($(1)_LEFS) $$(MACRO_GDS_$(1)) FORCE
	$$(call stamp,$$(shell klayout -v))

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/gds.stamp
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$$($(1)_LEFS)" -rd def=$$($(1)_DIR)/final.def -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(MACRO_GDS_$(1))" \
	    -rd top=$(1) -rd out=$$@ > $$($(1)_DIR)/logs/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/gds.log; exit 1; }

$(subst plh_,,$(1))-final: $$($(1)_DIR)/final.def $$($(1)_DIR)/final.gds
.PHONY: $(subst plh_,,$(1))-final
endef

$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# lane views for the top: abstract and timing models of the routed lane, one
# session a corner so that each model keeps its own corner's delays, each
# timed on that corner's parasitics as sign-off extracts and scales them
LIB_CORNER_slow := slow_1p08V_125C
LIB_CORNER_typical := typ_1p20V_25C
LIB_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typical := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
plh_lane_VIEWS := $(plh_lane_DIR)/views/plh_lane.lef \
    $(foreach role,slow typical fast,$(plh_lane_DIR)/views/plh_lane_$(LIB_CORNER_$(role)).lib)

LANE_VIEW_STAGE ?= final
$(plh_lane_DIR)/views.stamp: flow/views.tcl flow/handoff_spef.tcl flow/common.tcl $(plh_lane_SDC) $(plh_lane_DIR)/$(LANE_VIEW_STAGE).def FORCE
	$(call stamp,$(PNR_VERSION) $(value place_and_route) $(shell openroad -version) $(foreach role,slow typical fast,$(HANDOFF_CAP_SCALE_$(role))))

$(plh_lane_VIEWS) &: $(plh_lane_DIR)/views.stamp
	@mkdir -p $(plh_lane_DIR)/views
	$(foreach role,slow typical fast,LEFS="$(plh_lane_LEFS)" STAGE_IN=$(plh_lane_DIR)/$(LANE_VIEW_STAGE).def PLATFORM_DIR=$(PLATFORM_DIR) \
	    CAP_SCALE=$(HANDOFF_CAP_SCALE_$(role)) SPEF=$(plh_lane_DIR)/views/plh_lane_$(LIB_CORNER_$(role)).spef \
	    openroad -no_splash -no_init -threads $(THREADS) -exit flow/handoff_spef.tcl \
	    > $(plh_lane_DIR)/logs/views_spef_$(role).log 2>&1 || { tail -20 $(plh_lane_DIR)/logs/views_spef_$(role).log; exit 1; }$(newline))
	$(foreach role,slow typical fast,DESIGN=plh_lane FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(plh_lane_LEFS)" \
	    LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(LIB_CORNER_$(role)).lib $(SRAM_DIR)/lib/$(CAPTURE)_$(SRAM_CORNER_$(role)).lib" \
	    SDC=$(plh_lane_SDC) STAGE_IN=$(plh_lane_DIR)/$(LANE_VIEW_STAGE).def VIEWS=$(plh_lane_DIR)/views CORNER=$(LIB_CORNER_$(role)) \
	    SPEF=$(plh_lane_DIR)/views/plh_lane_$(LIB_CORNER_$(role)).spef \
	    $(if $(filter slow,$(role)),ABSTRACT=1) \
	    $(call place_and_route,flow/views.tcl,$(plh_lane_DIR)/logs/views_$(role).log)$(newline))

lane-views: $(plh_lane_VIEWS)
lane-place: lane-repair
top-place: top-repair
lane-layout: lane-final
top-layout: top-final
.PHONY: lane-views lane-place top-place lane-layout top-layout lane-synth top-synth

# checks of a placed level: constraints, macros and supplies in each mode,
# then the floorplan and scan targets; CHECKED names another database
define check_rules
$(1)_CHECKED = $$(or $$(CHECKED),$$($(1)_DIR)/8_repair.def)
$(1)_CHECK_ENV = DESIGN=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$$($(1)_LEFS)" \
    LIBERTY="$$($(1)_LIBERTY)" SPEC=doc/interface.rst STAGE_IN=$$($(1)_CHECKED)

$(subst plh_,,$(1))-check-placed: $$($(1)_CHECKED)
	@mkdir -p $$($(1)_DIR)/logs
	$$($(1)_CHECK_ENV) SDC=constraints/$(1).func.sdc \
	    $$(call place_and_route,flow/check_placed.tcl,$$($(1)_DIR)/logs/check_placed_func.log)
	$$($(1)_CHECK_ENV) SDC=constraints/$(1).shift.sdc \
	    $$(call place_and_route,flow/check_placed.tcl,$$($(1)_DIR)/logs/check_placed_shift.log)

$(subst plh_,,$(1))-check-floorplan: $$($(1)_CHECKED)
	@mkdir -p $$($(1)_DIR)/logs
	$$($(1)_CHECK_ENV) $$(call place_and_route,flow/check_floorplan.tcl,$$($(1)_DIR)/logs/check_floorplan.log)

$(subst plh_,,$(1))-check: $(subst plh_,,$(1))-check-placed $(subst plh_,,$(1))-check-floorplan
.PHONY: $(subst plh_,,$(1))-check $(subst plh_,,$(1))-check-placed $(subst plh_,,$(1))-check-floorplan
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

ci-flow: lane-place lane-check
.PHONY: ci-flow

# equivalence of the flow's last netlist with the RTL
define prove_rules
$(subst plh_,,$(1))-equivalence: $$($(1)_DIR)/8_repair.def
	$$(call prove,$(1),$$(call rtl_files,$(1)),$$($(1)_LIBERTY),$$($(1)_DIR)/8_repair.v,$$($(1)_DIR)/synth/stages,$$(realpath $$($(1)_DIR))/equivalence)
.PHONY: $(subst plh_,,$(1))-equivalence
endef

$(foreach level,$(LEVELS),$(eval $(call prove_rules,$(level))))

equivalence: lane-equivalence
.PHONY: equivalence

# the logic difference between release 1.6's final netlist of each level and
# the changed RTL, then the proof that the level's patched netlist equals it
BASE_LIBERTY_plh_lane = $(plh_lane_LIBERTY)
BASE_LIBERTY_plh_top = $(CELL_LIB) $(PLATFORM_DIR)/lib/$(CENSUS)_$(CORNER).lib \
    $(BASE_BUILD)/plh_lane/views/plh_lane_$(CORNER).lib

define metal_eco_proof_rules
$(subst plh_,,$(1))-eco-difference: $(BASE_BUILD)/$(1)/final.v $$($(1)_NETLIST)
	@mkdir -p $$($(1)_DIR)/eco_difference
	$$(call difference,$(1),$$(call rtl_files,$(1)),$$(abspath $$(BASE_LIBERTY_$(1))),$(BASE_BUILD)/$(1)/final.v,$$($(1)_DIR)/synth/stages,\
	    $$(realpath $$($(1)_DIR))/eco_difference,$$($(1)_DIR)/reports/eco_difference.txt)

$(subst plh_,,$(1))-eco-equivalence: $$($(1)_DIR)/final.def $$($(1)_NETLIST)
	$$(call prove,$(1),$$(call rtl_files,$(1)),$$(abspath $$($(1)_LIBERTY)),$$($(1)_DIR)/final.v,$$($(1)_DIR)/synth/stages,\
	    $$(realpath $$($(1)_DIR))/eco_equivalence)
.PHONY: $(subst plh_,,$(1))-eco-difference $(subst plh_,,$(1))-eco-equivalence
endef

$(foreach level,$(LEVELS),$(eval $(call metal_eco_proof_rules,$(level))))

eco-difference: lane-eco-difference top-eco-difference
eco-equivalence: lane-eco-equivalence top-eco-equivalence
.PHONY: eco-difference eco-equivalence

# sign-off's early checks: constraints and taps of the placed lane, and of
# the top from its synthesized netlist
early: $(plh_lane_DIR)/8_repair.def $(plh_lane_VIEWS) $(plh_top_NETLIST)
	signoff run signoff/plh_lane.toml -D build=$(BUILD) --early $(plh_lane_DIR)/8_repair.def
	signoff run signoff/plh_top.toml -D build=$(BUILD) --early $(plh_top_NETLIST)
.PHONY: early

# the checks of every landing
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) tests/ci.sh
.PHONY: ci

# flat netlist of the assembled top, with every lane copy expanded
plh_top_FLAT := $(plh_top_DIR)/plh_top.flat.v
$(plh_top_DIR)/flat.stamp: $(plh_top_DIR)/final.def $(plh_lane_DIR)/final.def flow/flatten.tcl FORCE
	$(call stamp,$(shell yosys -V))

$(plh_top_FLAT): $(plh_top_DIR)/flat.stamp
	DESIGN=plh_top NETLISTS="$(plh_lane_DIR)/final.v $(plh_top_DIR)/final.v" FLAT=$@ \
	LIBERTY="$(CELL_LIB) $(PLATFORM_DIR)/lib/$(CENSUS)_$(CORNER).lib $(SRAM_DIR)/lib/$(CAPTURE)_$(CORNER).lib" \
	    yosys -c flow/flatten.tcl > $(plh_top_DIR)/logs/flatten.log 2>&1 || { tail -20 $(plh_top_DIR)/logs/flatten.log; exit 1; }

top-flat: $(plh_top_FLAT)
.PHONY: top-flat

# the lane to GDS and its views and its sign-off, then the top to GDS and
# its flat netlist and its sign-off, then the project's own checks; a
# failure anywhere fails the target, but every step that can still run does,
# so that one pass shows them all
# Sign-off records the digest of a file only under the project's root, and
# the top's checks find the lane's run by its GDS digest, so BUILD must lie
# inside the checkout (the default build link does).
SIGNOFF_OUT = $(BUILD)/signoff
CHECKS_OUT = $(BUILD)/checks

# --record renews runs/signoff.csv from these runs
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) lane-final lane-views BUILD=$(BUILD) THREADS=$(THREADS)
	status=0; \
	signoff run signoff/plh_lane.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/plh_lane $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) top-final top-flat BUILD=$(BUILD) THREADS=$(THREADS) || exit 1; \
	signoff run signoff/plh_top.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/plh_top $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	exit $$status
.PHONY: signoff

# project checks on the signed-off layouts: flat timing of both levels with
# sign-off's extracted parasitics, insertion delay and skew, hold buffers,
# lane outline and channels, TopMetal2 spacing and grid current density
CHECK_LIBS_slow := $(CELL_LIB) $(PLATFORM_DIR)/lib/$(CENSUS)_$(CORNER).lib $(SRAM_DIR)/lib/$(CAPTURE)_$(CORNER).lib
CHECK_LIBS_fast := $(CELL_LIB_FAST) $(PLATFORM_DIR)/lib/$(CENSUS)_$(SRAM_FAST_CORNER).lib \
    $(SRAM_DIR)/lib/$(CAPTURE)_$(SRAM_FAST_CORNER).lib
CHECK_SPEF_slow := $(CORNER).spef
CHECK_SPEF_fast := $(FAST_CORNER).spef
MAX_INSERTION_NS := 5.1
MAX_SKEW_NS := 0.8

# $(call flat_env,mode,corner)
flat_env = CHECKS_DIR=checks DESIGN=plh_top BLOCK=plh_lane MEMORIES='RM_IHPSG13_*' MODE=$(1) CORNER=$(2) \
    LIBERTY="$(CHECK_LIBS_$(2))" SDC=constraints/plh_top.$(1).sdc \
    NETLISTS="$(SIGNOFF_OUT)/plh_lane/layout/final.v $(SIGNOFF_OUT)/plh_top/layout/final.v" \
    SPEF=$(SIGNOFF_OUT)/plh_top/parasitics/$(CHECK_SPEF_$(2)) BLOCK_SPEF=$(SIGNOFF_OUT)/plh_lane/parasitics/$(CHECK_SPEF_$(2)) \
    MAX_INSERTION=$(MAX_INSERTION_NS) MAX_SKEW=$(MAX_SKEW_NS)

define flat_rules
check-flat-$(1)-$(2):
	@mkdir -p $(CHECKS_OUT)
	$(call flat_env,$(1),$(2)) REPORT=$(CHECKS_OUT)/flat_$(1)_$(2).rpt \
	    $(call place_and_route,checks/flat_timing.tcl,$(CHECKS_OUT)/flat_$(1)_$(2).log)
	@tail -1 $(CHECKS_OUT)/flat_$(1)_$(2).rpt
check-flat: check-flat-$(1)-$(2)
.PHONY: check-flat-$(1)-$(2)
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_rules,$(mode),$(corner)))))

define insertion_rules
check-insertion-$(1):
	@mkdir -p $(CHECKS_OUT)
	$(call flat_env,func,$(1)) REPORT=$(CHECKS_OUT)/insertion_$(1).rpt \
	    $(call place_and_route,checks/insertion.tcl,$(CHECKS_OUT)/insertion_$(1).log)
	@tail -1 $(CHECKS_OUT)/insertion_$(1).rpt
check-insertion: check-insertion-$(1)
.PHONY: check-insertion-$(1)
endef

$(foreach corner,slow fast,$(eval $(call insertion_rules,$(corner))))

# worst paths on record: each level alone as sign-off times it, and both
# flat; setup at the slow corner in func, hold at the fast corner in func and
# shift, one session each, then the summary table
PATHS_OUT = $(CHECKS_OUT)/paths

# $(call level_paths_env,level,mode,corner)
level_paths_env = DESIGN=$(1) MODE=$(2) CORNER=$(3) LIBERTY="$(if $(filter slow,$(3)),$($(1)_LIBERTY),$($(1)_LIBERTY_FAST))" \
    SDC=constraints/$(1).$(2).sdc NETLISTS=$(SIGNOFF_OUT)/$(1)/layout/final.v \
    SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(CHECK_SPEF_$(3))
paths_env_lane = $(call level_paths_env,plh_lane,$(1),$(2))
paths_env_top = $(call level_paths_env,plh_top,$(1),$(2))
paths_env_flat = $(call flat_env,$(1),$(2))

# $(call paths_rules,scope,mode,corner,path delay)
define paths_rules
check-paths-$(1)-$(2)-$(3):
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/$(1)_$(2)_$(3).rpt $(PATHS_OUT)/worst_paths.rst
	$(call paths_env_$(1),$(2),$(3)) SECTION=$(1)_$(2)_$(3) PATH_DELAY=$(4) \
	    REPORT=$(PATHS_OUT)/$(1)_$(2)_$(3).rpt \
	    $(call place_and_route,checks/worst_paths.tcl,$(PATHS_OUT)/$(1)_$(2)_$(3).log)
PATHS_REPORTS += $(PATHS_OUT)/$(1)_$(2)_$(3).rpt
check-paths-sections: check-paths-$(1)-$(2)-$(3)
.PHONY: check-paths-$(1)-$(2)-$(3)
endef

$(foreach scope,lane top flat,$(eval $(call paths_rules,$(scope),func,slow,max))\
    $(eval $(call paths_rules,$(scope),func,fast,min))$(eval $(call paths_rules,$(scope),shift,fast,min)))

check-paths: check-paths-sections
	python3 checks/worst_paths.py --memories 'RM_IHPSG13_*' --block plh_lane --out $(PATHS_OUT)/worst_paths.rst \
	    $(PATHS_REPORTS)
.PHONY: check-paths-sections

# setup at the slow corner and hold at the fast corner through every net of
# each level's metal-only patch, as sign-off times the level
define eco_paths_rules
check-eco-paths-$(subst plh_,,$(1))-$(2):
	@mkdir -p $(PATHS_OUT)
	$(call level_paths_env,$(1),func,$(2)) PATH_DELAY=$(3) PATCH=flow/$(1)/metal_eco_patch.tcl \
	    REPORT=$(PATHS_OUT)/eco_$(1)_$(2).rpt $(call place_and_route,checks/eco_paths.tcl,$(PATHS_OUT)/eco_$(1)_$(2).log)
check-eco-paths: check-eco-paths-$(subst plh_,,$(1))-$(2)
.PHONY: check-eco-paths-$(subst plh_,,$(1))-$(2)
endef

$(foreach level,$(LEVELS),$(eval $(call eco_paths_rules,$(level),slow,max))$(eval $(call eco_paths_rules,$(level),fast,min)))
.PHONY: check-eco-paths

check-hold-buffers:
	python3 checks/hold_buffers.py $(plh_lane_DIR)/final.def --lef $(CELL_LEF) $(MACRO_LEFS_plh_lane)
	python3 checks/hold_buffers.py $(plh_top_DIR)/final.def --lef $(CELL_LEF) $(MACRO_LEFS_plh_top)

# the spare-cell pool against the specification and against its place at
# insertion, then on two damaged copies of the lane, which must fail it
spares_check = python3 checks/spares.py $(1) --def $(2) --start $(BASE_BUILD)/$(1)/6_global_place.def \
    --patch flow/$(1)/metal_eco_patch.tcl \
    --lef $(CELL_LEF) $(MACRO_LEFS_$(1)) --spec doc/spec.rst --report $(3)

check-spares: $(foreach level,$(LEVELS),$($(level)_DIR)/final.def $(BASE_BUILD)/$(level)/6_global_place.def)
	@mkdir -p $(CHECKS_OUT)
	$(foreach level,$(LEVELS),$(call spares_check,$(level),$($(level)_DIR)/final.def,$(CHECKS_OUT)/spares_$(level).rpt)$(newline))

SPARES_PROBE := $(CHECKS_OUT)/spares_probe

# a crash also exits 1, so each run must name its damage as well
define spares_probe_case
@rm -f $(SPARES_PROBE)/$(1).rpt
@$(call spares_check,plh_lane,$(SPARES_PROBE)/$(1).def,$(SPARES_PROBE)/$(1).rpt) > $(SPARES_PROBE)/$(1).log 2>&1; \
    status=$$?; test $$status -eq 1 || { cat $(SPARES_PROBE)/$(1).log; echo "the check exited $$status on $(1).def, not 1"; exit 1; }
@grep -E '$(2)' $(SPARES_PROBE)/$(1).rpt || \
    { cat $(SPARES_PROBE)/$(1).log; echo "the check failed $(1).def, but not with the fault expected"; exit 1; }
endef

check-spares-probe:
	@mkdir -p $(SPARES_PROBE)
	python3 checks/spares_probe.py $(plh_lane_DIR)/final.def $(SPARES_PROBE) --group 0
	$(call spares_probe_case,group_removed,^FAIL ([0-9]+ groups where|.* from the nearest (group|spare register)))
	$(call spares_probe_case,floating_input,^FAIL input u_spare_0_[^ ]+ [^ ]+ is floating)

check-floorplan:
	python3 checks/floorplan.py --lane $(BASE_BUILD)/plh_lane/8_repair.def --top $(plh_top_DIR)/final.def \
	    --lef $(CELL_LEF) $(MACRO_LEFS_plh_lane) $(MACRO_LEFS_plh_top) --utilization 54.0 --tolerance 1.0 --channel 35.0

check-topmetal2:
	python3 checks/tm2_spacing.py $(plh_top_DIR)/final.def --layer TopMetal2 --wide 5.0 --run 50.0 --spacing 5.0

check-em:
	$(foreach level,$(LEVELS),python3 checks/em.py $(SIGNOFF_OUT)/$(level)/layout/final.def --tech $(TECH_LEF) \
	    --current $(SIGNOFF_OUT)/$(level)/ir/VDD.current.csv $(SIGNOFF_OUT)/$(level)/ir/VSS.current.csv$(newline))

# power by unit and class from sign-off's per-instance tables of both
# levels; POWER_SOURCE names the build in the tables' first line
POWER_TABLE ?= $(CHECKS_OUT)/power_tables.rst
POWER_SOURCE ?= $(SIGNOFF_OUT)
POWER_TITLE ?= Power by unit and class

power-table:
	python3 checks/power_table.py --signoff $(SIGNOFF_OUT) --source "$(POWER_SOURCE)" --title "$(POWER_TITLE)" \
	    --out $(POWER_TABLE) $(LEVELS)
.PHONY: power-table

# scan shift through every chain and a four-state reset, on the sign-off
# netlists with the kit's cell and SRAM models; FUNCTIONAL selects the
# SRAMs' behavioural model
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS_plh_lane := $(SRAM_DIR)/verilog/$(CAPTURE).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MODELS_plh_top := $(SRAM_MODELS_plh_lane) $(SRAM_DIR)/verilog/$(CENSUS).v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_NETLISTS_plh_lane = $(SIGNOFF_OUT)/plh_lane/layout/final.v
SIM_NETLISTS_plh_top = $(SIM_NETLISTS_plh_lane) $(SIGNOFF_OUT)/plh_top/layout/final.v
SIM_DEFINES_plh_lane := FUNCTIONAL
SIM_DEFINES_plh_top := FUNCTIONAL LEVEL_TOP
TRACE_plh_lane = --lane $(SIM_NETLISTS_plh_lane)
TRACE_plh_top = --lane $(SIM_NETLISTS_plh_lane) --top $(SIGNOFF_OUT)/plh_top/layout/final.v

# a run that ends without the testbench's closing line fails too
define simulation_rules
check-scan-$(subst plh_,,$(1)):
	@mkdir -p $(CHECKS_OUT)/scan_$(1)
	python3 checks/scan_chains.py $(TRACE_$(1)) --include $(CHECKS_OUT)/scan_$(1)/chains.svh \
	    --report $(CHECKS_OUT)/scan_$(1)/chains.rpt
	$(call simulate,scan_tb,$(CELL_MODELS) $(SRAM_MODELS_$(1)) $(SIM_NETLISTS_$(1)) checks/scan_tb.sv,\
	    $(CHECKS_OUT)/scan_$(1),$(SIM_DEFINES_$(1)),$(CHECKS_OUT)/scan_$(1)/shift.log)
	@grep -E '^scan_in' $(CHECKS_OUT)/scan_$(1)/shift.log
	@grep '^all [0-9]* chains pass' $(CHECKS_OUT)/scan_$(1)/shift.log

check-reset-$(subst plh_,,$(1)):
	@mkdir -p $(CHECKS_OUT)/reset_$(1)
	$(call simulate,reset_tb,$(CELL_MODELS) $(SRAM_MODELS_$(1)) $(SIM_NETLISTS_$(1)) checks/reset_tb.sv,,\
	    $(SIM_DEFINES_$(1)),$(CHECKS_OUT)/reset_$(1)/reset.log)
	@grep -E 'known from|data outputs' $(CHECKS_OUT)/reset_$(1)/reset.log
	@grep '^all [0-9]* control outputs pass' $(CHECKS_OUT)/reset_$(1)/reset.log

check-scan: check-scan-$(subst plh_,,$(1))
check-reset: check-reset-$(subst plh_,,$(1))
.PHONY: check-scan-$(subst plh_,,$(1)) check-reset-$(subst plh_,,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call simulation_rules,$(level))))

# one census bank on the RTL, driven to saturation by back-to-back updates
# (CENSUS_BANK names the engine's source, so that another copy can be run)
CENSUS_BANK ?= rtl/plh_census_bank.v
CENSUS_SOURCES = $(CELL_MODELS) $(SRAM_DIR)/verilog/$(CENSUS).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CENSUS_BANK) rtl/plh_sram_census.v rtl/plh_clock_gate.v tests/census_bank_tb.sv

check-census:
	@mkdir -p $(CHECKS_OUT)/census
	$(call simulate,census_bank_tb,$(CENSUS_SOURCES),,FUNCTIONAL,$(CHECKS_OUT)/census/census.log)
	@grep -E ': (pass|FAIL)|^(updates|reads) ' $(CHECKS_OUT)/census/census.log
	@grep '^PASS census bank' $(CHECKS_OUT)/census/census.log

# the census memory pin rule, checked at every census macro by a checker
# bound into the top testbench's design; sign-off's own bench may not reach
# inside the design, so this check runs apart from it (CENSUS_WRAPPER names
# the wrapper's source, so that a faulty copy can be run)
CENSUS_WRAPPER ?= rtl/plh_sram_census.v
CENSUS_PIN_SOURCES = $(CELL_MODELS) $(SRAM_MODELS_plh_top) \
    $(filter-out rtl/plh_sram_census.v,$(call rtl_files,plh_top)) $(CENSUS_WRAPPER) tb/plh_top_tb.sv tests/census_pins.sv
CENSUS_PIN_RUNS := census malformed workload reset_traffic
CENSUS_PIN_ARGS_census := +case=census
CENSUS_PIN_ARGS_malformed := +case=malformed
CENSUS_PIN_ARGS_workload := +case=workload
CENSUS_PIN_ARGS_reset_traffic := +test=reset_traffic +case=census +reset_line=20000

define census_pin_rules
check-census-pins-$(1):
	@mkdir -p $(CHECKS_OUT)/census_pins
	$(call simulate,plh_top_tb,$(CENSUS_PIN_SOURCES) $(CENSUS_PIN_ARGS_$(1)),tb,FUNCTIONAL,$(CHECKS_OUT)/census_pins/$(1).log)
	@test "$$$$(grep -c '^census pin check on' $(CHECKS_OUT)/census_pins/$(1).log)" -eq 8 || \
	    { echo "$(1): the pin check is not bound to all 8 census memories"; exit 1; }
	@tail -1 $(CHECKS_OUT)/census_pins/$(1).log | grep -q '^BENCH PASS' || { tail -5 $(CHECKS_OUT)/census_pins/$(1).log; exit 1; }
	@echo "$(1): 8 census memories keep the pin rule, BENCH PASS"
check-census-pins: check-census-pins-$(1)
.PHONY: check-census-pins-$(1)
endef

$(foreach run,$(CENSUS_PIN_RUNS),$(eval $(call census_pin_rules,$(run))))

# the top testbench at 8 carriers, where tags 4 to 7 share the streams with
# tags 0 to 3 and every one must lock and be counted; sign-off's bench keeps
# the default of 6 and may not override the design's parameters, so a second
# top sets them
CARRIERS_OUT = $(CHECKS_OUT)/carriers
check-carriers:
	@mkdir -p $(CARRIERS_OUT)
	$(call simulate,plh_top_tb plh_top_tb_at_8,$(CELL_MODELS) $(SRAM_MODELS_plh_top) $(call rtl_files,plh_top) \
	    tb/plh_top_tb.sv tests/plh_top_tb_at_8.sv +test=carriers,tb,FUNCTIONAL,$(CARRIERS_OUT)/carriers.log)
	@tail -1 $(CARRIERS_OUT)/carriers.log | grep -q '^BENCH PASS' || { tail -5 $(CARRIERS_OUT)/carriers.log; exit 1; }
	@test "$$(grep -cE '^lane [0-3] tag [0-7]: [0-9]+ events, ' $(CARRIERS_OUT)/carriers.log)" -eq 8 || \
	    { echo "the run does not report all 8 carriers"; exit 1; }
	@grep -E '^lane [0-3] tag [0-7]: [0-9]+ events, |^carrier pairs: ' $(CARRIERS_OUT)/carriers.log
.PHONY: check-carriers

# each clock gate's enabled share of the workload's cycles against its bound
# in the specification, from a counter bound to every gate of the RTL, in
# the workload run of each level's testbench as the design's JSON gives it
GATE_DUTY_OUT = $(CHECKS_OUT)/gate_duty
GATE_DUTY_SPEC := doc/spec.rst
bench_field = $(shell python3 -c 'import json,sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
    print(" ".join(value) if isinstance(value, list) else value)' $(call design_json,$(1)) $(2))
workload_args = $(shell python3 -c 'import json,sys; runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
    if run.split() == ["+case=workload"]]; print(runs[0] if len(runs) == 1 else "")' $(call design_json,$(1)))
gate_duty_judge = python3 checks/gate_duty.py --spec $(GATE_DUTY_SPEC) \
    --run $(subst plh_,,$(1)) $(call bench_field,$(1),top).dut $(2)/workload.log

# $(call gate_duty_top,rtl files,work folder)
gate_duty_top = $(call simulate,$(call bench_field,plh_top,top),$(CELL_MODELS) $(SRAM_MODELS_plh_top) $(1) \
    $(call bench_field,plh_top,files) checks/gate_duty.sv $(call workload_args,plh_top),$(call bench_field,plh_top,inc),\
    FUNCTIONAL GATE_DUTY_RESET=$(call bench_field,plh_top,top).rst_n,$(2)/workload.log)

check-gate-duty-top:
	@mkdir -p $(GATE_DUTY_OUT)/plh_top
	@test -n "$(call workload_args,plh_top)" || { echo "design.json names no single workload run"; exit 1; }
	$(call gate_duty_top,$(call rtl_files,plh_top),$(GATE_DUTY_OUT)/plh_top)
	$(call gate_duty_judge,plh_top,$(GATE_DUTY_OUT)/plh_top) --report $(GATE_DUTY_OUT)/plh_top/duty.rpt

# The lane runs in Verilator, as sign-off runs it. Its long initial process is compiled without
# optimisation, in about two minutes; at -Os it had not finished after fifteen.
GATE_DUTY_LANE = $(GATE_DUTY_OUT)/plh_lane
check-gate-duty-lane:
	@mkdir -p $(GATE_DUTY_LANE)
	@test -n "$(call workload_args,plh_lane)" || { echo "the lane's JSON names no single workload run"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY --x-initial unique --x-assign unique -DFUNCTIONAL -DGATE_DUTY_RESET=$(call bench_field,plh_lane,top).rst_n \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j $(THREADS) --Mdir $(GATE_DUTY_LANE)/obj \
	    --top-module $(call bench_field,plh_lane,top) -o bench $(foreach folder,$(call bench_field,plh_lane,inc),-I$(folder)) \
	    $(CELL_MODELS) $(SRAM_MODELS_plh_lane) $(call rtl_files,plh_lane) $(call bench_field,plh_lane,files) checks/gate_duty.sv \
	    > $(GATE_DUTY_LANE)/build.log 2>&1 || { tail -30 $(GATE_DUTY_LANE)/build.log; exit 1; }
	$(GATE_DUTY_LANE)/obj/bench $(call workload_args,plh_lane) > $(GATE_DUTY_LANE)/workload.log 2>&1 || \
	    { tail -30 $(GATE_DUTY_LANE)/workload.log; exit 1; }
	$(call gate_duty_judge,plh_lane,$(GATE_DUTY_LANE)) --report $(GATE_DUTY_LANE)/duty.rpt

# the check must fail on a copy of the RTL with one gate's enable tied high,
# naming that gate, whatever the testbench makes of the copy (the decoder's
# gate tied high passes the top's testbench)
GATE_DUTY_TIED_SOURCE := rtl/plh_rm_decoder.v
GATE_DUTY_TIED_GATE := u_rm_decoder.u_clock_gate
GATE_DUTY_TIED = $(GATE_DUTY_OUT)/tied
check-gate-duty-tied:
	@mkdir -p $(GATE_DUTY_TIED)
	python3 checks/gate_duty.py --tie $(GATE_DUTY_TIED_SOURCE) $(lastword $(subst ., ,$(GATE_DUTY_TIED_GATE))) \
	    $(GATE_DUTY_TIED)/$(notdir $(GATE_DUTY_TIED_SOURCE))
	@! cmp -s $(GATE_DUTY_TIED_SOURCE) $(GATE_DUTY_TIED)/$(notdir $(GATE_DUTY_TIED_SOURCE))
	@test -n "$(call workload_args,plh_top)" || { echo "design.json names no single workload run"; exit 1; }
	-$(call gate_duty_top,$(patsubst $(GATE_DUTY_TIED_SOURCE),$(GATE_DUTY_TIED)/$(notdir $(GATE_DUTY_TIED_SOURCE)),\
	    $(call rtl_files,plh_top)),$(GATE_DUTY_TIED))
	@if $(call gate_duty_judge,plh_top,$(GATE_DUTY_TIED)) > $(GATE_DUTY_TIED)/judged.txt 2>&1; then \
	    echo "the check passed the copy with the enable of $(GATE_DUTY_TIED_GATE) tied high"; exit 1; fi
	@grep -E '^FAIL ([^ ]*\.)?$(subst .,\.,$(GATE_DUTY_TIED_GATE)) is enabled on' $(GATE_DUTY_TIED)/judged.txt || \
	    { cat $(GATE_DUTY_TIED)/judged.txt; echo "the check failed, but named no tied gate $(GATE_DUTY_TIED_GATE)"; exit 1; }

check-gate-duty: check-gate-duty-top check-gate-duty-lane check-gate-duty-tied
.PHONY: check-gate-duty check-gate-duty-top check-gate-duty-lane check-gate-duty-tied

# antennas across the lanes' edges, which the abstracts hide from the layout
# tool's check and from sign-off's: a stricter copy of the kit's deck, written
# at run time, on the top's GDS with the lanes merged in, and first on a
# layout built to break the rule, which must fail it
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
check-antenna-strict:
	@mkdir -p $(CHECKS_OUT)/antenna_probe
	klayout -zz -r checks/antenna_probe.py -rd cells=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	    -rd out=$(CHECKS_OUT)/antenna_probe/antenna_probe.gds
	python3 checks/antenna_strict.py --kit-deck $(ANTENNA_DECK) --gds $(CHECKS_OUT)/antenna_probe/antenna_probe.gds \
	    --top antenna_probe --work $(CHECKS_OUT)/antenna_probe --threads $(THREADS) --expect-fail
	python3 checks/antenna_strict.py --kit-deck $(ANTENNA_DECK) --gds $(plh_top_DIR)/final.gds --top plh_top \
	    --work $(CHECKS_OUT)/antenna_plh_top --threads $(THREADS)

# each level's GDS against release 1.6, layer by layer, in which only metal
# and via layers may differ, because a metal-only change reuses every base mask
BASE_GDS_plh_lane = $(BASE_BUILD)/plh_lane/final.gds
BASE_GDS_plh_top = $(BASE_BUILD)/plh_top/final.gds
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2

# $(call gds_xor,level,gds,report)
gds_xor = python3 checks/gds_xor.py $(BASE_GDS_$(1)) $(2) --top $(1) --layers $(LAYER_PROPERTIES) \
    --metal $(METAL_LAYERS) --threads $(THREADS) --report $(3)

check-gds-xor: $(foreach level,$(LEVELS),$($(level)_DIR)/final.gds $(BASE_GDS_$(level)))
	@mkdir -p $(CHECKS_OUT)
	status=0; \
	$(foreach level,$(LEVELS),$(call gds_xor,$(level),$($(level)_DIR)/final.gds,$(CHECKS_OUT)/gds_xor_$(level).rpt) || status=1;) \
	exit $$status

GDS_XOR_PROBE := $(CHECKS_OUT)/gds_xor_probe

# a crash also exits 1, so each run must name the base layers as well
define gds_xor_probe_case
@rm -f $(GDS_XOR_PROBE)/$(1).rpt
@$(call gds_xor,plh_lane,$(GDS_XOR_PROBE)/$(1).gds,$(GDS_XOR_PROBE)/$(1).rpt) > $(GDS_XOR_PROBE)/$(1).log 2>&1; \
    status=$$?; test $$status -eq 1 || { cat $(GDS_XOR_PROBE)/$(1).log; echo "the check exited $$status on $(1).gds, not 1"; exit 1; }
@grep -E '$(2)' $(GDS_XOR_PROBE)/$(1).rpt || \
    { cat $(GDS_XOR_PROBE)/$(1).log; echo "the check failed $(1).gds, but named no base layer expected"; exit 1; }
endef

check-gds-xor-probe:
	@mkdir -p $(GDS_XOR_PROBE)
	python3 checks/gds_xor_probe.py $(BASE_GDS_plh_lane) $(GDS_XOR_PROBE) --top plh_lane --lef $(CELL_LEF) \
	    --master sg13g2_nand2_1 --swap-to sg13g2_nor2_1
	$(call gds_xor_probe_case,moved,^FAIL base layers differ .*Activ\.drawing.*GatPoly\.drawing)
	$(call gds_xor_probe_case,swapped,^FAIL base layers differ .*(Activ|GatPoly)\.drawing)
.PHONY: check-gds-xor check-gds-xor-probe

# hand-written mutants of the counters that a read clears, one edit of the new logic each, which
# the testbenches must catch; the same check given a mutant that changes nothing must fail
CLEAR_MUTANTS_OUT = $(CHECKS_OUT)/clear_mutants
clear_mutants = python3 checks/clear_mutants.py --out $(CLEAR_MUTANTS_OUT) --threads $(THREADS) \
    --models $(CELL_MODELS) $(SRAM_MODELS_plh_top)

check-clear-mutants:
	@mkdir -p $(CLEAR_MUTANTS_OUT)
	$(clear_mutants)
	@if $(clear_mutants) --probe > $(CLEAR_MUTANTS_OUT)/probe.log 2>&1; then \
	    cat $(CLEAR_MUTANTS_OUT)/probe.log; echo "the check passed a mutant that changes nothing"; exit 1; fi
	@grep '^SURVIVED .* no_change ' $(CLEAR_MUTANTS_OUT)/probe.log

checks: check-flat check-insertion check-paths check-hold-buffers check-floorplan check-topmetal2 check-em check-scan check-reset \
    check-census check-census-pins check-gate-duty check-antenna-strict check-spares check-spares-probe check-gds-xor \
    check-gds-xor-probe check-eco-paths check-clear-mutants check-carriers
.PHONY: checks check-flat check-insertion check-paths check-hold-buffers check-floorplan check-topmetal2 check-em check-scan \
    check-reset check-census check-census-pins check-gate-duty check-antenna-strict check-spares check-spares-probe check-clear-mutants

# tables of doc/integration.rst from a signed-off build, which TABLES_FROM
# names as the document cites it; make checks times only the slow and fast
# corners, so the typical insertion is measured here
CHECK_LIBS_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(CENSUS)_typ_1p20V_25C.lib \
    $(SRAM_DIR)/lib/$(CAPTURE)_typ_1p20V_25C.lib
CHECK_SPEF_typical := typ_1p20V_25C.spef
TABLES_FROM ?=

integration-tables:
	@test -n "$(TABLES_FROM)" || { echo "TABLES_FROM must name the build the tables come from"; exit 1; }
	@mkdir -p $(CHECKS_OUT)
	$(call flat_env,func,typical) REPORT=$(CHECKS_OUT)/insertion_typical.rpt \
	    $(call place_and_route,checks/insertion.tcl,$(CHECKS_OUT)/insertion_typical.log)
	$(foreach corner,slow typical fast,$(call flat_env,func,$(corner)) REPORT=$(CHECKS_OUT)/ports_$(corner).rpt \
	    $(call place_and_route,checks/port_timing.tcl,$(CHECKS_OUT)/ports_$(corner).log)$(newline))
	python3 checks/integration_tables.py doc/integration.rst --source "$(TABLES_FROM)" --def $(plh_top_DIR)/final.def \
	    --insertion $(foreach corner,slow typical fast,$(CHECKS_OUT)/insertion_$(corner).rpt) \
	    --ports $(foreach corner,slow typical fast,$(CHECKS_OUT)/ports_$(corner).rpt) \
	    --flat $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_OUT)/flat_$(mode)_$(corner).rpt)) \
	    --chains $(CHECKS_OUT)/scan_plh_top/chains.rpt --spares $(foreach level,$(LEVELS),$(CHECKS_OUT)/spares_$(level).rpt)
.PHONY: integration-tables

# the spare cells that each level's patch uses, with the farthest driver or
# load of each, as tables for the run record
ECO_TABLES ?= $(CHECKS_OUT)/eco_spares.rst
ECO_SOURCE ?= $(BUILD)

eco-tables:
	@mkdir -p $(CHECKS_OUT)
	$(foreach level,$(LEVELS),python3 checks/eco_table.py $(level) --def $($(level)_DIR)/final.def \
	    --patch flow/$(level)/metal_eco_patch.tcl --lef $(CELL_LEF) $(MACRO_LEFS_$(level)) \
	    --source "$(ECO_SOURCE)" --out $(ECO_TABLES) $(if $(filter-out $(firstword $(LEVELS)),$(level)),--append)$(newline))
.PHONY: eco-tables

# hand-off to chip integration: the views of both levels, written from the
# final databases one corner a session, each read back in a session of its
# own; the clock report and the top's Liberty are held against the project's
# checks and flat timing on the hand-off's own parasitics
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff.work
HANDOFF_LANE = $(HANDOFF)/plh_lane
HANDOFF_TOP = $(HANDOFF)/plh_top
ROLES := slow typical fast
MODES := func shift

# Sign-off times the slow corner with the nominal extraction's capacitance,
# ground and coupling alike, scaled by 1.12 and the fast corner by 0.88, and
# keeps the resistance, so each corner's SPEF is scaled the same.
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typical := 1.0
HANDOFF_CAP_SCALE_fast := 0.88

# largest difference between two timings of the same views
HANDOFF_TOLERANCE_NS := 0.01

# libraries at a corner: each level with its blocks as cells, and flat
handoff_libs_plh_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(LIB_CORNER_$(1)).lib \
    $(SRAM_DIR)/lib/$(CAPTURE)_$(SRAM_CORNER_$(1)).lib
handoff_libs_plh_top = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(LIB_CORNER_$(1)).lib \
    $(PLATFORM_DIR)/lib/$(CENSUS)_$(SRAM_CORNER_$(1)).lib $(HANDOFF_LANE)/plh_lane_$(LIB_CORNER_$(1)).lib
handoff_libs_flat = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(LIB_CORNER_$(1)).lib \
    $(PLATFORM_DIR)/lib/$(CENSUS)_$(SRAM_CORNER_$(1)).lib $(SRAM_DIR)/lib/$(CAPTURE)_$(SRAM_CORNER_$(1)).lib
HANDOFF_LEFS_plh_lane = $(plh_lane_LEFS)
HANDOFF_LEFS_plh_top = $(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(CENSUS).lef $(HANDOFF_LANE)/plh_lane.lef
HANDOFF_LEFS_flat = $(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(CENSUS).lef $(SRAM_DIR)/lef/$(CAPTURE).lef

# $(call handoff_env,level,corner role)
handoff_env = DESIGN=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(HANDOFF_LEFS_$(1))" \
    LIBERTY="$(call handoff_libs_$(1),$(2))" STAGE_IN=$($(1)_DIR)/final.def

# The layout tool has no adjust_rc, and its own extraction, scaled the same,
# missed the clock insertion on sign-off's parasitics by 0.025 to 0.109 ns at
# the slow and fast corners, so OpenROAD, which sign-off extracts with,
# writes the SPEF.
# $(call handoff_spef,level,corner role)
define handoff_spef
	LEFS="$(HANDOFF_LEFS_$(1))" STAGE_IN=$($(1)_DIR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    CAP_SCALE=$(HANDOFF_CAP_SCALE_$(2)) SPEF=$(HANDOFF)/$(1)/$(1)_$(LIB_CORNER_$(2)).spef \
	    openroad -no_splash -no_init -threads $(THREADS) -exit flow/handoff_spef.tcl \
	    > $($(1)_DIR)/logs/handoff_spef_$(2).log 2>&1 || { tail -20 $($(1)_DIR)/logs/handoff_spef_$(2).log; exit 1; }

endef

# The lane's abstract is its view for the top, and its GDS and netlists are
# those of the final stages; the rest is written here, each Liberty from its
# corner's SPEF.
handoff-views: lane-final lane-views top-final top-flat
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF)/clock $(HANDOFF)/readback $(HANDOFF_WORK)
	cp $(plh_lane_DIR)/final.gds $(HANDOFF_LANE)/plh_lane.gds
	cp $(plh_lane_DIR)/final.v $(HANDOFF_LANE)/plh_lane.v
	cp $(plh_lane_DIR)/views/plh_lane.lef $(HANDOFF_LANE)
	$(foreach role,$(ROLES),$(call handoff_spef,plh_lane,$(role)))
	$(foreach role,$(ROLES),$(call handoff_env,plh_lane,$(role)) SDC=$(plh_lane_SDC) OUT=$(HANDOFF_LANE) \
	    WORK=$(HANDOFF_WORK) CORNER=$(LIB_CORNER_$(role)) \
	    $(call place_and_route,flow/handoff.tcl,$(plh_lane_DIR)/logs/handoff_$(role).log)$(newline))
	cp $(plh_top_DIR)/final.gds $(HANDOFF_TOP)/plh_top.gds
	cp $(plh_top_DIR)/final.v $(HANDOFF_TOP)/plh_top.v
	cp $(plh_top_FLAT) $(HANDOFF_TOP)/plh_top.flat.v
	$(foreach role,$(ROLES),$(call handoff_spef,plh_top,$(role)))
	$(foreach role,$(ROLES),$(call handoff_env,plh_top,$(role)) SDC=$(plh_top_SDC) OUT=$(HANDOFF_TOP) \
	    WORK=$(HANDOFF_WORK) CORNER=$(LIB_CORNER_$(role)) LIBERTY="$(call handoff_libs_flat,$(role))" \
	    NETLISTS="$(HANDOFF_LANE)/plh_lane.v $(HANDOFF_TOP)/plh_top.v" BLOCK=plh_lane \
	    BLOCK_SPEF=$(HANDOFF_LANE)/plh_lane_$(LIB_CORNER_$(role)).spef \
	    $(call place_and_route,flow/handoff.tcl,$(plh_top_DIR)/logs/handoff_$(role).log)$(newline))
	$(call handoff_env,plh_top,slow) OUT=$(HANDOFF_TOP) \
	    $(call place_and_route,flow/handoff_abstract.tcl,$(plh_top_DIR)/logs/handoff_abstract.log)
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(call handoff_env,$(level),slow) \
	    SDC=constraints/$(level).$(mode).sdc OUT=$(HANDOFF)/$(level)/$(level).$(mode).sdc \
	    SPEF=$(HANDOFF)/$(level)/$(level)_$(LIB_CORNER_slow).spef \
	    $(call place_and_route,flow/handoff_sdc.tcl,$($(level)_DIR)/logs/handoff_$(mode)_sdc.log)$(newline)))

# clock insertion and skew from flat timing on the hand-off's netlists and
# parasitics, in the form of the project's own check, and set against that
# check's reports on sign-off's parasitics
handoff_flat_env = CHECKS_DIR=checks DESIGN=plh_top BLOCK=plh_lane MEMORIES='RM_IHPSG13_*' MODE=func CORNER=$(1) \
    LIBERTY="$(call handoff_libs_flat,$(1))" SDC=constraints/plh_top.func.sdc \
    NETLISTS="$(HANDOFF_LANE)/plh_lane.v $(HANDOFF_TOP)/plh_top.v" \
    SPEF=$(HANDOFF_TOP)/plh_top_$(LIB_CORNER_$(1)).spef BLOCK_SPEF=$(HANDOFF_LANE)/plh_lane_$(LIB_CORNER_$(1)).spef

handoff-clock:
	$(foreach corner,slow fast,$(call handoff_flat_env,$(corner)) MAX_INSERTION=$(MAX_INSERTION_NS) \
	    MAX_SKEW=$(MAX_SKEW_NS) REPORT=$(HANDOFF)/clock/insertion_$(corner).rpt \
	    $(call place_and_route,checks/insertion.tcl,$(HANDOFF_WORK)/insertion_$(corner).log)$(newline))
	python3 checks/insertion_against.py --tolerance $(HANDOFF_TOLERANCE_NS) --report $(HANDOFF)/clock/against_checks.rpt \
	    $(foreach corner,slow fast,--corner $(corner) $(CHECKS_OUT)/insertion_$(corner).rpt $(HANDOFF)/clock/insertion_$(corner).rpt)

# the top's Liberty model and flat timing, each at the slow and fast corners
# with the same constraints, set side by side at every port; both corners
# are reported before the target fails
handoff-ports:
	$(foreach corner,slow fast,SIDE=liberty DESIGN=plh_top \
	    LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(LIB_CORNER_$(corner)).lib $(HANDOFF_TOP)/plh_top_$(LIB_CORNER_$(corner)).lib" \
	    TOP_NETLIST=$(HANDOFF_TOP)/plh_top.v WORK=$(HANDOFF_WORK) SDC=$(plh_top_SDC) OUT=$(HANDOFF_WORK)/ports_liberty_$(corner).tsv \
	    $(call place_and_route,checks/readback_liberty.tcl,$(HANDOFF_WORK)/ports_liberty_$(corner).log)$(newline))
	$(foreach corner,slow fast,SIDE=flat $(call handoff_flat_env,$(corner)) OUT=$(HANDOFF_WORK)/ports_flat_$(corner).tsv \
	    $(call place_and_route,checks/readback_liberty.tcl,$(HANDOFF_WORK)/ports_flat_$(corner).log)$(newline))
	status=0; \
	$(foreach corner,slow fast,python3 checks/readback_ports.py --spec doc/interface.rst --design plh_top \
	    --corner $(LIB_CORNER_$(corner)) --tolerance $(HANDOFF_TOLERANCE_NS) --liberty $(HANDOFF_WORK)/ports_liberty_$(corner).tsv \
	    --flat $(HANDOFF_WORK)/ports_flat_$(corner).tsv --report $(HANDOFF)/liberty_vs_flat_$(corner).rpt || status=1;) \
	exit $$status

# $(call readback,view,kind,design,lefs,liberty,netlists,more settings)
readback_log = $(HANDOFF)/readback/$(subst /,.,$(1)).log
define readback
	( KIND=$(2) DESIGN=$(3) LEFS="$(4)" LIBERTY="$(5)" NETLISTS="$(6)" VIEW=$(HANDOFF)/$(1) $(7) \
	    $(call place_and_route,checks/readback.tcl,$(call readback_log,$(1))) ) > /dev/null || true
	python3 checks/readback.py $(1) $(call readback_log,$(1)) $(HANDOFF)/readback/readback.rpt > /dev/null || true

endef

define readback_gds
	klayout -zz -r checks/readback_gds.py -rd gds=$(HANDOFF)/$(1) -rd top=$(2) -rd expect="$(3)" \
	    > $(call readback_log,$(1)) 2>&1 || true
	python3 checks/readback.py $(1) $(call readback_log,$(1)) $(HANDOFF)/readback/readback.rpt > /dev/null || true

endef

# every view is read back even after a failure, then the report decides
handoff-readback:
	@mkdir -p $(HANDOFF)/readback
	@rm -f $(HANDOFF)/readback/*
	$(call readback_gds,plh_lane/plh_lane.gds,plh_lane,$(CAPTURE)=1)
	$(call readback,plh_lane/plh_lane.lef,lef,plh_lane,$(TECH_LEF))
	$(foreach role,$(ROLES),$(call readback,plh_lane/plh_lane_$(LIB_CORNER_$(role)).lib,liberty,plh_lane,,,,\
	    LIBRARY=plh_lane_$(LIB_CORNER_$(role))))
	$(call readback,plh_lane/plh_lane.v,netlist,plh_lane,$(HANDOFF_LEFS_plh_lane),\
	    $(call handoff_libs_plh_lane,slow),$(HANDOFF_LANE)/plh_lane.v)
	$(foreach role,$(ROLES),$(call readback,plh_lane/plh_lane_$(LIB_CORNER_$(role)).spef,spef,plh_lane,\
	    $(HANDOFF_LEFS_plh_lane),$(call handoff_libs_plh_lane,$(role)),$(HANDOFF_LANE)/plh_lane.v))
	$(foreach mode,$(MODES),$(call readback,plh_lane/plh_lane.$(mode).sdc,sdc,plh_lane,$(HANDOFF_LEFS_plh_lane),\
	    $(call handoff_libs_plh_lane,slow),$(HANDOFF_LANE)/plh_lane.v))
	$(call readback_gds,plh_top/plh_top.gds,plh_top,plh_lane=4 $(CENSUS)=8)
	$(call readback,plh_top/plh_top.lef,lef,plh_top,$(TECH_LEF))
	$(foreach role,$(ROLES),$(call readback,plh_top/plh_top_$(LIB_CORNER_$(role)).lib,liberty,plh_top,,,,\
	    LIBRARY=plh_top_$(LIB_CORNER_$(role))))
	$(call readback,plh_top/plh_top.flat.v,netlist,plh_top,$(HANDOFF_LEFS_flat),\
	    $(call handoff_libs_flat,slow),$(HANDOFF_TOP)/plh_top.flat.v)
	$(call readback,plh_top/plh_top.v,netlist,plh_top,$(HANDOFF_LEFS_flat),\
	    $(call handoff_libs_flat,slow),$(HANDOFF_LANE)/plh_lane.v $(HANDOFF_TOP)/plh_top.v)
	$(foreach role,$(ROLES),$(call readback,plh_top/plh_top_$(LIB_CORNER_$(role)).spef,spef,plh_top,\
	    $(HANDOFF_LEFS_plh_top),$(call handoff_libs_plh_top,$(role)),$(HANDOFF_TOP)/plh_top.v))
	$(foreach mode,$(MODES),$(call readback,plh_top/plh_top.$(mode).sdc,sdc,plh_top,$(HANDOFF_LEFS_plh_top),\
	    $(call handoff_libs_plh_top,slow),$(HANDOFF_TOP)/plh_top.v))
	@cat $(HANDOFF)/readback/readback.rpt
	@! grep -q '^FAIL' $(HANDOFF)/readback/readback.rpt

# each file with its size and digest, and the commit it was built from
handoff-manifest:
	{ echo "# generated by make handoff-manifest: path, bytes, sha256"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain); \
	  if [ -z "$$changes" ]; then echo "tree clean"; else echo "tree modified"; echo "$$changes" | sed 's/^/# /'; fi; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | \
	  while read -r path; do echo "$$path $$(stat -c %s $$path) $$(sha256sum < $$path | cut -d' ' -f1)"; done; \
	} > $(HANDOFF_WORK)/MANIFEST
	mv $(HANDOFF_WORK)/MANIFEST $(HANDOFF)/MANIFEST

handoff:
	$(MAKE) handoff-views BUILD=$(BUILD) THREADS=$(THREADS) HANDOFF=$(HANDOFF)
	$(MAKE) handoff-clock handoff-ports handoff-readback BUILD=$(BUILD) THREADS=$(THREADS) HANDOFF=$(HANDOFF)
	$(MAKE) handoff-manifest BUILD=$(BUILD) HANDOFF=$(HANDOFF)
.PHONY: handoff handoff-views handoff-clock handoff-ports handoff-readback handoff-manifest

# congestion map of the top after its global route stage: use of every gcell
# edge against the tracks that blockages and layer adjustments leave, by
# region, with the nets of the fullest edges traced to their units
CONGESTION_OUT = $(BUILD)/congestion
CONGESTION_TITLE ?=

# it reads what the stage left, also after the stage stopped on overflow,
# and holds back TOP_ROUTE_RESERVE as the stage did
top-congestion:
	@mkdir -p $(CONGESTION_OUT)
	DESIGN=plh_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(plh_top_LEFS)" LIBERTY= \
	    $(if $(ROUTE_RESERVE_plh_top),ROUTE_RESERVE=$(ROUTE_RESERVE_plh_top)) \
	    STAGE_IN=$(plh_top_DIR)/10_global_route.def OUT=$(CONGESTION_OUT)/gcell_reserve.txt \
	    $(call place_and_route,checks/gcell_reserve.tcl,$(CONGESTION_OUT)/gcell_reserve.log)
	python3 checks/congestion.py --usage $(plh_top_DIR)/reports/gcell_usage.txt \
	    --reserve $(CONGESTION_OUT)/gcell_reserve.txt --guides $(plh_top_DIR)/reports/global_route.guide \
	    --def $(plh_top_DIR)/10_global_route.def --lef $(plh_top_LEFS) --title "$(CONGESTION_TITLE)" \
	    --picture $(CONGESTION_OUT)/congestion.png --report $(CONGESTION_OUT)/congestion.txt
.PHONY: top-congestion

# pictures of the routed levels for the documents, drawn from the final
# DEF at a resolution in um a pixel
PICTURE_plh_lane := doc/pictures/plh_lane.png
PICTURE_plh_top := doc/pictures/layout.png
PICTURE_RESOLUTION_plh_lane := 2
PICTURE_RESOLUTION_plh_top := 4

define picture_rules
picture-$(subst plh_,,$(1)): $$($(1)_DIR)/final.def
	@mkdir -p $$($(1)_DIR)/logs
	QT_QPA_PLATFORM=offscreen LEFS="$$($(1)_LEFS)" DEF=$$< OUT=$$(PICTURE_$(1)) RESOLUTION=$$(PICTURE_RESOLUTION_$(1)) \
	    openroad -no_init -no_splash -exit checks/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1 || \
	    { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }
pictures: picture-$(subst plh_,,$(1))
.PHONY: picture-$(subst plh_,,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))
.PHONY: pictures

# where the spare groups stand among each level's cells
SPARE_PICTURE_MARK_plh_lane := 6
SPARE_PICTURE_MARK_plh_top := 8

define spare_picture_rules
picture-spares-$(subst plh_,,$(1)): $$($(1)_DIR)/final.def
	python3 checks/spares_picture.py $$< --lef $(CELL_LEF) $(MACRO_LEFS_$(1)) --out doc/pictures/spares_$(subst plh_,,$(1)).png \
	    --resolution $(PICTURE_RESOLUTION_$(1)) --mark $(SPARE_PICTURE_MARK_$(1))
pictures: picture-spares-$(subst plh_,,$(1))
.PHONY: picture-spares-$(subst plh_,,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call spare_picture_rules,$(level))))
