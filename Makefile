NUM_THREADS ?= 8
BUILD ?= build
LEVELS = d2d_link d2d_top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIB = $(LIB_DIR)/fakeram_256x128.lib
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# corner libraries, the macro's typical view in each
SLOW_LIBS = $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) $(MACRO_LIB)
TYPICAL_LIBS = $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_TT_nldm_2[12]*.lib*))) $(MACRO_LIB)

# The FF folder links its SIMPLE RVT view under a second date (250407), so
# the date pattern takes it once.
FAST_LIBS = $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_FF_nldm_2[12]*.lib*))) $(MACRO_LIB)

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LEFS = $(TECH_LEF) $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Flops with no scan twin stay out, and so do the weakest sizes.
DONT_USE_CELLS ?= DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*

export NUM_THREADS PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS DONT_USE_CELLS

include tools/tools.mk

d2d_link_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/link/*.sv))
d2d_link_SDC ?= constraints/d2d_link/flow.sdc
d2d_link_BLACK_BOXES =
d2d_link_MACRO_LEFS = $(MACRO_LEF)
d2d_link_LIBS = $(SLOW_LIBS)
d2d_link_FAST_LIBS = $(FAST_LIBS)
d2d_link_TYPICAL_LIBS = $(TYPICAL_LIBS)
d2d_link_GDS = $(CELL_GDS)

d2d_top_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/link/*.sv rtl/top/*.sv))
d2d_top_SDC ?= constraints/d2d_top/flow.sdc
d2d_top_BLACK_BOXES = d2d_link
d2d_top_MACRO_LEFS = $(BUILD)/d2d_link/6_final/d2d_link.lef
d2d_top_LIBS = $(SLOW_LIBS) $(BUILD)/d2d_link/6_final/d2d_link_ss.lib
d2d_top_FAST_LIBS = $(FAST_LIBS) $(BUILD)/d2d_link/6_final/d2d_link_ff.lib
d2d_top_TYPICAL_LIBS = $(TYPICAL_LIBS) $(BUILD)/d2d_link/6_final/d2d_link_tt.lib
d2d_top_GDS = $(CELL_GDS) $(BUILD)/d2d_link/6_final/d2d_link.gds
# The top is signed off after its ECO stage; its timing run for the ECO
# reads the final stage.
d2d_top_FINAL_VARS = -D stage=6_final

FLOW_LIBRARY = $(filter-out flow/lib/eco.tcl flow/lib/handoff.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# A stage is redone when the sum of its inputs' content changes. The sum file
# is rewritten only then, so make's dates follow content, not touches.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define run_logged
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

define level_rules
$(1)_ENV = DESIGN=$(1) BUILD_DIR=$(BUILD) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) MACRO_LEFS="$$($(1)_MACRO_LEFS)" SLOW_LIBS="$$($(1)_LIBS)"
$(1)_CORNER_ENV = $$($(1)_ENV) FAST_LIBS="$$($(1)_FAST_LIBS)" TYPICAL_LIBS="$$($(1)_TYPICAL_LIBS)" CORNERS="slow fast"

$(BUILD)/$(1)/1_synth/inputs.sum: FORCE $$($(1)_RTL) $$(wildcard constraints/$(1)/*.sdc) $$(TOOL_FILES) $$(SLOW_LIBS)
	$$(call content_sum,$$(DONT_USE_CELLS) $$($(1)_BLACK_BOXES))

$(BUILD)/$(1)/1_synth/$(1).v: $(BUILD)/$(1)/1_synth/inputs.sum
	@rm -rf $$(@D)/stages $$@
	$$(call run_logged,DESIGN=$(1) SYNTH_DIR=$$(@D) SDC_FILE=$$($(1)_SDC) RTL_FILES="$$($(1)_RTL)" BLACK_BOXES="$$($(1)_BLACK_BOXES)" $$(SYNTHESIZE),$$(@D)/synth.log)
	@cat $$(@D)/counts.txt

$(BUILD)/$(1)/2_floorplan/inputs.sum: FORCE $(BUILD)/$(1)/1_synth/$(1).v $$(wildcard constraints/$(1)/*.sdc) $$(FLOW_LIBRARY) $$($(1)_MACRO_LEFS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$(TOOL_FILES)
	$$(call content_sum,$$(DONT_USE_CELLS))

$(BUILD)/$(1)/2_floorplan/$(1).odb: $(BUILD)/$(1)/2_floorplan/inputs.sum
	@rm -f $$@
	$$(call run_logged,$$($(1)_ENV) STAGE_INPUT=$(BUILD)/$(1)/1_synth/$(1).v STAGE_DIR=$$(@D) $$(LAYOUT) flow/$(1)/floorplan.tcl,$$(@D)/floorplan.log)

$(BUILD)/$(1)/3_place/inputs.sum: FORCE $(BUILD)/$(1)/2_floorplan/$(1).odb $$(wildcard constraints/$(1)/*.sdc) $$(FLOW_LIBRARY) $$($(1)_MACRO_LEFS) flow/$(1)/setup.tcl flow/$(1)/place.tcl flow/$(1)/scan.tcl $$(TOOL_FILES)
	$$(call content_sum,$$(DONT_USE_CELLS))

$(BUILD)/$(1)/3_place/$(1).odb: $(BUILD)/$(1)/3_place/inputs.sum
	@rm -f $$@
	$$(call run_logged,$$($(1)_ENV) STAGE_INPUT=$(BUILD)/$(1)/2_floorplan/$(1).odb STAGE_DIR=$$(@D) $$(LAYOUT) flow/$(1)/place.tcl,$$(@D)/place.log)
	@cat $$(@D)/summary.txt
	$$(call run_logged,QT_QPA_PLATFORM=offscreen DEF_FILE=$$(@D)/$(1).def IMAGE_FILE=$$(@D)/$(1).png MACRO_LEFS="$$($(1)_MACRO_LEFS)" openroad -threads $$(NUM_THREADS) -no_splash -exit flow/lib/picture.tcl,$$(@D)/picture.log)

$(BUILD)/$(1)/4_cts/inputs.sum: FORCE $(BUILD)/$(1)/3_place/$(1).odb $$(wildcard constraints/$(1)/*.sdc) $$(FLOW_LIBRARY) $$($(1)_MACRO_LEFS) $$($(1)_FAST_LIBS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(TOOL_FILES)
	$$(call content_sum,$$(DONT_USE_CELLS))

$(BUILD)/$(1)/4_cts/$(1).odb: $(BUILD)/$(1)/4_cts/inputs.sum
	@rm -f $$@
	$$(call run_logged,$$($(1)_CORNER_ENV) STAGE_INPUT=$(BUILD)/$(1)/3_place/$(1).odb STAGE_DIR=$$(@D) $$(LAYOUT) flow/$(1)/clock.tcl,$$(@D)/clock.log)
	@cat $$(@D)/summary.txt

$(BUILD)/$(1)/5_route/inputs.sum: FORCE $(BUILD)/$(1)/4_cts/$(1).odb $$(wildcard constraints/$(1)/*.sdc) $$(FLOW_LIBRARY) $$($(1)_MACRO_LEFS) flow/$(1)/setup.tcl flow/$(1)/route.tcl $$(TOOL_FILES)
	$$(call content_sum,$$(DONT_USE_CELLS))

$(BUILD)/$(1)/5_route/$(1).odb: $(BUILD)/$(1)/5_route/inputs.sum
	@rm -f $$@
	$$(call run_logged,$$($(1)_CORNER_ENV) STAGE_INPUT=$(BUILD)/$(1)/4_cts/$(1).odb STAGE_DIR=$$(@D) $$(LAYOUT) flow/$(1)/route.tcl,$$(@D)/route.log)
	@cat $$(@D)/summary.txt

# The final database, netlist and DEF, then the GDS and a picture from the
# DEF, as OpenROAD and KLayout read no database of the layout tool.
$(BUILD)/$(1)/6_final/inputs.sum: FORCE $(BUILD)/$(1)/5_route/$(1).odb $$(wildcard constraints/$(1)/*.sdc) $$(FLOW_LIBRARY) flow/lib/stream.py $$($(1)_GDS) flow/$(1)/setup.tcl flow/$(1)/final.tcl $$(TOOL_FILES)
	$$(call content_sum,$$(DONT_USE_CELLS))

$(BUILD)/$(1)/6_final/$(1).gds: $(BUILD)/$(1)/6_final/inputs.sum
	@rm -f $$@
	$$(call run_logged,$$($(1)_CORNER_ENV) STAGE_INPUT=$(BUILD)/$(1)/5_route/$(1).odb STAGE_DIR=$$(@D) $$(LAYOUT) flow/$(1)/final.tcl,$$(@D)/final.log)
	@cat $$(@D)/summary.txt
	$$(call run_logged,klayout -zz -r flow/lib/stream.py -rd design=$(1) -rd def_file=$$(@D)/$(1).def -rd gds_file=$$@ -rd lefs="$$(abspath $$(KIT_LEFS) $$($(1)_MACRO_LEFS))" -rd cell_gds="$$($(1)_GDS)" -rd layer_map=$$(PLATFORM_DIR)/KLayout/asap7.lyt,$$(@D)/stream.log)
	$$(call run_logged,QT_QPA_PLATFORM=offscreen DEF_FILE=$$(@D)/$(1).def IMAGE_FILE=$$(@D)/$(1).png MACRO_LEFS="$$($(1)_MACRO_LEFS)" openroad -threads $$(NUM_THREADS) -no_splash -exit flow/lib/picture.tcl,$$(@D)/picture.log)

# Sign-off's parasitics of the final layout, which the ECO reads. The check
# may fail on nets that it cannot annotate; the files are what counts here.
$(BUILD)/signoff-$(1)-timing/parasitics/SS.spef: $(BUILD)/$(1)/6_final/$(1).gds
	-signoff run signoff/$(1).toml -D build=$(BUILD) $$($(1)_FINAL_VARS) --only parasitics --out $(BUILD)/signoff-$(1)-timing -j $$(NUM_THREADS)
	@test -s $$@ && test -s $$(@D)/FF.spef

# repairs on the sign-off parasitics, then the layout streamed again
$(BUILD)/$(1)/7_eco/inputs.sum: FORCE $(BUILD)/$(1)/6_final/$(1).gds $(BUILD)/signoff-$(1)-timing/parasitics/SS.spef $$(wildcard constraints/$(1)/*.sdc) $$(FLOW_LIBRARY) flow/lib/eco.tcl flow/lib/stream.py $$($(1)_GDS) flow/$(1)/setup.tcl flow/$(1)/eco.tcl $$(TOOL_FILES)
	$$(call content_sum,$$(DONT_USE_CELLS) $$(shell sha256sum $(BUILD)/signoff-$(1)-timing/parasitics/FF.spef 2>/dev/null))

$(BUILD)/$(1)/7_eco/$(1).gds: $(BUILD)/$(1)/7_eco/inputs.sum
	@rm -f $$@
	$$(call run_logged,$$($(1)_CORNER_ENV) STAGE_INPUT=$(BUILD)/$(1)/6_final/$(1).odb PARASITICS_DIR=$(BUILD)/signoff-$(1)-timing/parasitics STAGE_DIR=$$(@D) $$(LAYOUT) flow/$(1)/eco.tcl,$$(@D)/eco.log)
	@cat $$(@D)/summary.txt
	$$(call run_logged,klayout -zz -r flow/lib/stream.py -rd design=$(1) -rd def_file=$$(@D)/$(1).def -rd gds_file=$$@ -rd lefs="$$(abspath $$(KIT_LEFS) $$($(1)_MACRO_LEFS))" -rd cell_gds="$$($(1)_GDS)" -rd layer_map=$$(PLATFORM_DIR)/KLayout/asap7.lyt,$$(@D)/stream.log)
	$$(call run_logged,QT_QPA_PLATFORM=offscreen DEF_FILE=$$(@D)/$(1).def IMAGE_FILE=$$(@D)/$(1).png MACRO_LEFS="$$($(1)_MACRO_LEFS)" openroad -threads $$(NUM_THREADS) -no_splash -exit flow/lib/picture.tcl,$$(@D)/picture.log)

$(1)-synth: $(BUILD)/$(1)/1_synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan/$(1).odb
$(1)-place: $(BUILD)/$(1)/3_place/$(1).odb
$(1)-cts: $(BUILD)/$(1)/4_cts/$(1).odb
$(1)-route: $(BUILD)/$(1)/5_route/$(1).odb
$(1)-final: $(BUILD)/$(1)/6_final/$(1).gds
$(1)-eco: $(BUILD)/$(1)/7_eco/$(1).gds

# slack, limits and the tree on the final layout, one run at a time
$(1)-timing: $(1)-final
	signoff run signoff/$(1).toml -D build=$(BUILD) $$($(1)_FINAL_VARS) --only slack,electrical,clocks --out $(BUILD)/signoff-$(1)-slack -j $$(NUM_THREADS)

$(1)-early: $(1)-place
	signoff run signoff/$(1).toml -D build=$(BUILD) --early $(BUILD)/$(1)/3_place/$(1).def

$(1)-clean:
	rm -rf $(BUILD)/$(1)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-timing $(1)-early $(1)-clean
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The routed partition's timing views, one corner a session, since with
# several corners loaded every view takes the slow clock to output.
$(BUILD)/d2d_link/6_final/views.sum: FORCE $(BUILD)/d2d_link/6_final/d2d_link.gds $(wildcard constraints/d2d_link/*.sdc) $(FLOW_LIBRARY) $(TOOL_FILES)
	$(call content_sum,)

$(BUILD)/d2d_link/6_final/d2d_link_%.lib: $(BUILD)/d2d_link/6_final/views.sum
	$(call run_logged,$(d2d_link_CORNER_ENV) CORNERS=$(view_corner_$*) STAGE_INPUT=$(@D)/d2d_link.odb STAGE_DIR=$(@D) VIEW_FILE=$@ $(LAYOUT) flow/lib/views.tcl,$(@D)/views_$*.log)

view_corner_ss = slow
view_corner_tt = typical
view_corner_ff = fast
PARTITION_VIEWS = $(foreach corner,ss tt ff,$(BUILD)/d2d_link/6_final/d2d_link_$(corner).lib)

d2d_link-views: $(PARTITION_VIEWS)

# Each view comes with the mean clock arrival at the partition's port
# registers at its corner, which the top's clock trunk aligns its own
# registers to.
$(BUILD)/d2d_link/6_final/d2d_link_%.insertion: $(BUILD)/d2d_link/6_final/d2d_link_%.lib
	@test -s $@

$(BUILD)/d2d_link/3_place/d2d_link.noscan.v $(BUILD)/d2d_link/scan_map.tsv: $(BUILD)/d2d_link/3_place/d2d_link.odb
# The abstract with its pin strips opened, from the routed DEF, and M6 closed
# below the partition's free north band (133.92 - 20 um).
$(BUILD)/d2d_link/6_final/d2d_link.lef: $(BUILD)/d2d_link/6_final/d2d_link.gds flow/lib/abstract.py
	$(call run_logged,python3 flow/lib/abstract.py --lef $(@D)/merged/d2d_link.lef --def $(@D)/d2d_link.def --tech-lef $(TECH_LEF) --edge M6:west --edge M6:east --edge M5:north --edge M5:south --solid M6:113.92 --out $@,$(@D)/abstract.log)

$(BUILD)/d2d_top/2_floorplan/inputs.sum: $(PARTITION_VIEWS)
$(BUILD)/d2d_top/3_place/inputs.sum: $(PARTITION_VIEWS) $(BUILD)/d2d_link/scan_map.tsv
# The same mean against the transition at the clock pin, which the top
# reads at its tap nets' transition, on sign-off's parasitics of the
# partition.
$(BUILD)/d2d_link/6_final/d2d_link_%.insertion_table: $(BUILD)/d2d_link/6_final/views.sum flow/d2d_link/insertion.tcl $(BUILD)/signoff-d2d_link-timing/parasitics/SS.spef
	$(call run_logged,$(d2d_link_CORNER_ENV) CORNERS=$(view_corner_$*) STAGE_INPUT=$(@D)/d2d_link.odb STAGE_DIR=$(@D) TABLE_FILE=$@ PARTITION_SPEF=$(BUILD)/signoff-d2d_link-timing/parasitics/$(spef_corner_$*).spef $(LAYOUT) flow/d2d_link/insertion.tcl,$(@D)/insertion_$*.log)

spef_corner_ss = SS
spef_corner_ff = FF

INSERTION_TABLES = $(foreach corner,ss ff,$(BUILD)/d2d_link/6_final/d2d_link_$(corner).insertion_table)
$(BUILD)/d2d_top/4_cts/inputs.sum: $(INSERTION_TABLES) flow/d2d_top/clock_report.tcl
$(BUILD)/d2d_top/7_eco/inputs.sum: $(INSERTION_TABLES) flow/d2d_top/clock_report.tcl

# The top's clock on the flow's extraction and on sign-off's parasitics of
# the same layout, side by side; the parasitics must be sign-off's of that
# stage.
CORRELATION_STAGE ?= 7_eco
CORRELATION_PARASITICS ?= $(BUILD)/signoff/d2d_top/parasitics
d2d_top-correlation:
	@test -s $(CORRELATION_PARASITICS)/SS.spef && test -s $(CORRELATION_PARASITICS)/FF.spef
	@mkdir -p $(BUILD)/d2d_top/correlation
	$(call run_logged,$(d2d_top_CORNER_ENV) STAGE_INPUT=$(BUILD)/d2d_top/$(CORRELATION_STAGE)/d2d_top.odb PARASITICS_DIR=$(CORRELATION_PARASITICS) STAGE_DIR=$(BUILD)/d2d_top/correlation $(LAYOUT) flow/d2d_top/correlation.tcl,$(BUILD)/d2d_top/correlation/correlation.log)
	python3 scripts/compare_parasitics.py --flow $(BUILD)/d2d_top/correlation --signoff $(CORRELATION_PARASITICS) > $(BUILD)/d2d_top/correlation/summary.txt
	@cat $(BUILD)/d2d_top/correlation/summary.txt

.PHONY: d2d_top-correlation

# equivalence of the placed, stitched partition with its rtl
$(BUILD)/d2d_link/eq/inputs.sum: FORCE $(BUILD)/d2d_link/3_place/d2d_link.noscan.v $(BUILD)/d2d_link/1_synth/d2d_link.v $(d2d_link_RTL) $(SLOW_LIBS) $(wildcard tools/equivalence/*)
	$(call content_sum,)

$(BUILD)/d2d_link/eq/passed: $(BUILD)/d2d_link/eq/inputs.sum
	@rm -f $@
	$(call run_logged,RTL_FILES="$(d2d_link_RTL)" $(EQUIVALENCE) d2d_link $(BUILD)/d2d_link,$(@D)/run.log)
	@touch $@

d2d_link-eq: $(BUILD)/d2d_link/eq/passed

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
final: $(foreach level,$(LEVELS),$(level)-final)
early: $(foreach level,$(LEVELS),$(level)-early)

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory d2d_link-place && $(MAKE) --no-print-directory d2d_link-eq; \
	status=$$?; echo "ci flow: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

ifneq ($(wildcard murphi/model.mk),)
include murphi/model.mk
else
model:
	@echo "murphi/model.mk is missing" >&2; exit 1
endif

bench:
	bash tb/run.sh

checks:
	python3 scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --top-def $(BUILD)/d2d_top/2_floorplan/d2d_top.def

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

.PHONY: synth floorplan place final early ci-flow model bench checks clean d2d_link-eq d2d_link-views FORCE
include ci.mk
include views.mk
include signoff.mk
