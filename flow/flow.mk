# Physical flow: make LEVEL-synth, LEVEL-floorplan, LEVEL-pdn, LEVEL-place, LEVEL-views, LEVEL-cts, LEVEL-route,
# LEVEL-eco (a level with flow/LEVEL/eco.tcl only), LEVEL-finish
#
# A stage reruns when the sha256 of its inputs, its thread count and its command differs from the one kept
# beside its output. File dates are not used, because the checkout is laid anew each session while build/
# survives. This file itself is not an input, so that a change to one rule does not rerun every stage.

# Thread counts are pinned, because a stage repeats exactly only at the same count. The top routes alone, after
# the partitions, so it takes more.
THREADS ?= 4
ROUTE_THREADS ?= 6
dfd_top_ROUTE_THREADS ?= 12
# Partition views for the top: from the placed database (place, for CI), the clock tree's (cts, to start the
# top early) or the finished one (final)
VIEW_STAGE ?= place
FLOW_BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_LEVELS := dfd_slice dfd_selector dfd_top

# RTL by level
FLOW_LIB_RTL := rtl/dfd_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
dfd_slice_RTL ?= $(FLOW_LIB_RTL) $(sort $(wildcard rtl/slice/*.sv)) rtl/dfd_slice.sv
dfd_selector_RTL ?= $(FLOW_LIB_RTL) $(sort $(wildcard rtl/selector/*.sv)) rtl/dfd_selector.sv
dfd_top_RTL ?= $(FLOW_LIB_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/dfd_top.sv $(sort $(wildcard rtl/slice/*.sv)) rtl/dfd_slice.sv $(sort $(wildcard rtl/selector/*.sv)) rtl/dfd_selector.sv

# RTL that a level's layout is synthesised from, where it is not the level's own (LEVEL_LAYOUT_RTL). The top's
# layout is release 1.1's netlist: its tile input is rtl/top/dfd_tile_input.sv with flow/dfd_top/layout_base.patch
# taken back out, checked against release 1.1's file by its sha256. The functional ECO (flow/dfd_top/feco.tcl)
# then brings the routed layout to the RTL, whose own synthesis is build/dfd_top/rtl/1_synth.v.
dfd_top_LAYOUT_BASE := $(FLOW_BUILD)/dfd_top/base/dfd_tile_input.sv
dfd_top_LAYOUT_BASE_SHA256 := 9416a0540b64fea874132e35157f8b5ed27f4e9f7370ae2737bd4e76be4d4870
dfd_top_LAYOUT_RTL ?= $(subst rtl/top/dfd_tile_input.sv,$(dfd_top_LAYOUT_BASE),$(dfd_top_RTL))
flow_layout_rtl = $(or $($(1)_LAYOUT_RTL),$($(1)_RTL))

# Inputs of every stage of a level; LEVEL_INPUTS adds files of its own, such as the views of its blocks
flow_common = flow/common.tcl $(wildcard flow/$(1)/config.tcl) $($(1)_INPUTS)

# Views of the blocks that a level instantiates, read from the floorplan on
dfd_top_BLOCKS := dfd_slice dfd_selector
flow_block_views = $(foreach block,$($(1)_BLOCKS),$(call flow_out,$(block))/views/$(block).lef \
  $(foreach corner,SS FF TT,$(call flow_out,$(block))/views/$(block)_$(corner).lib $(call flow_out,$(block))/views/$(block)_$(corner).clock))
flow_block_gds = $(foreach block,$($(1)_BLOCKS),$(call flow_out,$(block))/6_final.gds)
flow_view_db = $(if $(filter final,$(VIEW_STAGE)),6_final.odb 6_final.spef,$(if $(filter cts,$(VIEW_STAGE)),5_cts.odb,4_place.odb))
# A level's hook for a stage, and the files that the hook sources (LEVEL_STAGE_SOURCES)
flow_hook = $(strip $(wildcard flow/$(1)/$(2).tcl) $($(1)_$(2)_SOURCES))
dfd_top_cts_SOURCES := flow/dfd_top/memory_clock.tcl
dfd_top_eco_SOURCES := flow/dfd_top/memory_clock.tcl
dfd_top_feco_SOURCES := flow/dfd_top/feco_route.tcl flow/dfd_top/feco_check.tcl flow/dfd_top/feco_procs.tcl
flow_out = $(FLOW_BUILD)/$(1)
stage_threads = $(if $(filter route eco feco,$(2)),$(or $($(1)_ROUTE_THREADS),$(ROUTE_THREADS)),$(THREADS))
# A level finishes from its functional ECO's database if it has a feco hook, else from its ECO's if it has an eco
# hook, else from the route's
flow_routed = $(if $(call flow_hook,$(1),feco),feco,$(call flow_eco_base,$(1)))
flow_eco_base = $(if $(call flow_hook,$(1),eco),eco,route)

# $(call flow_stage,level,stage,output,inputs,command[,folder,RTL]): folder and RTL default to the level's build
# folder and its layout RTL
define flow_stage
	@mkdir -p $(or $(6),$(call flow_out,$(1)))/logs $(or $(6),$(call flow_out,$(1)))/reports
	@sum=$$( { sha256sum $(sort $(4)); echo "THREADS=$(call stage_threads,$(1),$(2))"; \
	  echo 'COMMAND=$(subst $$,,$(subst ',,$(5)))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$(cat $(3).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1)-$(2): up to date"; \
	else \
	  rm -f $(3).sha256; \
	  echo "$(1)-$(2): running, log in $(or $(6),$(call flow_out,$(1)))/logs/$(2).log"; \
	  if env LEVEL=$(1) THREADS=$(call stage_threads,$(1),$(2)) BUILD_DIR=$(abspath $(or $(6),$(call flow_out,$(1)))) \
	      RTL_FILES="$(or $(7),$(call flow_layout_rtl,$(1)))" \
	      /usr/bin/time -v -o $(or $(6),$(call flow_out,$(1)))/logs/$(2).time $(5) > $(or $(6),$(call flow_out,$(1)))/logs/$(2).log 2>&1; then \
	    echo $$sum > $(3).sha256; \
	    grep -E "Elapsed|Maximum resident" $(or $(6),$(call flow_out,$(1)))/logs/$(2).time | sed 's/^\s*/  /'; \
	  else \
	    tail -n 30 $(or $(6),$(call flow_out,$(1)))/logs/$(2).log; \
	    echo "$(1)-$(2): failed"; \
	    exit 1; \
	  fi; \
	fi
endef

define flow_level
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-views $(1)-cts $(1)-route $(1)-finish

$(1)-synth: $(filter $(FLOW_BUILD)/%,$(call flow_layout_rtl,$(1)))
	$$(call flow_stage,$(1),synth,$(call flow_out,$(1))/1_synth.v,\
	  $$(call flow_layout_rtl,$(1)) flow/synth.tcl $(call flow_common,$(1)) $(call flow_hook,$(1),synth),\
	  $(YOSYS) -c flow/synth.tcl)

$(1)-floorplan: $(1)-synth $(foreach block,$($(1)_BLOCKS),$(block)-views)
	$$(call flow_stage,$(1),floorplan,$(call flow_out,$(1))/2_floorplan.odb,\
	  $(call flow_out,$(1))/1_synth.v $(call flow_block_views,$(1)) flow/floorplan.tcl flow/scan.tcl constraints/$(1).func.sdc \
	  $(call flow_common,$(1)) $(call flow_hook,$(1),floorplan),\
	  $(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(1)-pdn: $(1)-floorplan
	$$(call flow_stage,$(1),pdn,$(call flow_out,$(1))/3_pdn.odb,\
	  $(call flow_out,$(1))/2_floorplan.odb $(call flow_block_views,$(1)) flow/pdn.tcl $(call flow_common,$(1)) $(call flow_hook,$(1),pdn),\
	  $(OPENROAD) -no_init -exit flow/pdn.tcl)

$(1)-place: $(1)-pdn
	$$(call flow_stage,$(1),place,$(call flow_out,$(1))/4_place.odb,\
	  $(call flow_out,$(1))/3_pdn.odb $(call flow_block_views,$(1)) flow/place.tcl flow/scan.tcl flow/check_floorplan.py flow/draw_layout.py constraints/$(1).func.sdc \
	  $(call flow_common,$(1)) $(call flow_hook,$(1),place),\
	  sh -c '$(OPENROAD) -no_init -exit flow/place.tcl && $(OPENROAD) -no_init -exit -python flow/check_floorplan.py')

$(1)-cts: $(1)-place
	$$(call flow_stage,$(1),cts,$(call flow_out,$(1))/5_cts.odb,\
	  $(call flow_out,$(1))/4_place.odb $(call flow_block_views,$(1)) flow/cts.tcl constraints/$(1).func.sdc \
	  $(call flow_common,$(1)) $(call flow_hook,$(1),cts),\
	  $(OPENROAD) -no_init -exit flow/cts.tcl)

$(1)-route: $(1)-cts
	$$(call flow_stage,$(1),route,$(call flow_out,$(1))/6_route.odb,\
	  $(call flow_out,$(1))/5_cts.odb $(call flow_block_views,$(1)) flow/route.tcl constraints/$(1).func.sdc \
	  $(call flow_common,$(1)) $(call flow_hook,$(1),route),\
	  $(OPENROAD) -no_init -exit flow/route.tcl)

$(1)-finish: $(1)-$(call flow_routed,$(1))
	$$(call flow_stage,$(1),finish,$(call flow_out,$(1))/6_final.gds,\
	  $(call flow_out,$(1))/6_$(call flow_routed,$(1)).odb $(call flow_block_views,$(1)) $(call flow_block_gds,$(1)) flow/finish.tcl flow/draw_layout.py constraints/$(1).func.sdc \
	  $(call flow_common,$(1)) $(call flow_hook,$(1),finish),\
	  $(OPENROAD) -no_init -exit flow/finish.tcl)

# Views for the level above and for hand-off, one corner a session; from the finished database their output
# tables are timed through the port wire in the same session (flow/view_outputs.tcl)
$(1)-views: $(if $(filter final,$(VIEW_STAGE)),$(1)-finish,$(if $(filter cts,$(VIEW_STAGE)),$(1)-cts,$(1)-place))
	$$(call flow_stage,$(1),views,$(call flow_out,$(1))/views/$(1)_TT.lib,\
	  $(addprefix $(call flow_out,$(1))/,$(flow_view_db)) $(call flow_block_views,$(1)) flow/abstract.tcl \
	  flow/clock_slope.tcl flow/view_outputs.tcl constraints/$(1).func.sdc $(call flow_common,$(1)),\
	  sh -c 'for corner in SS FF TT; do VIEW_STAGE=$(VIEW_STAGE) CORNER=$$$$corner $(OPENROAD) -no_init -exit flow/abstract.tcl || exit 1; done')
endef

# ECO on the routed database, for a level whose hook makes the edits
define flow_eco
.PHONY: $(1)-eco

$(1)-eco: $(1)-route
	$$(call flow_stage,$(1),eco,$(call flow_out,$(1))/6_eco.odb,\
	  $(call flow_out,$(1))/6_route.odb $(call flow_block_views,$(1)) flow/eco.tcl constraints/$(1).func.sdc \
	  $(call flow_common,$(1)) $(call flow_hook,$(1),eco),\
	  $(OPENROAD) -no_init -exit flow/eco.tcl)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_LEVELS),$(if $(call flow_hook,$(level),eco),$(eval $(call flow_eco,$(level)))))

# The top's layout base and its RTL synthesis. The base's tile input is made anew each time; its stage reruns
# only if the content differs.
.PHONY: $(dfd_top_LAYOUT_BASE) dfd_top-rtl-synth dfd_top-feco
$(dfd_top_LAYOUT_BASE):
	@mkdir -p $(@D)
	@rm -f $@.tmp
	@patch -R --fuzz=0 --quiet --reject-file=- -o - rtl/top/dfd_tile_input.sv < flow/dfd_top/layout_base.patch > $@.tmp
	@echo "$(dfd_top_LAYOUT_BASE_SHA256)  $@.tmp" | sha256sum --check --quiet || \
	  { echo "$@: the layout base is not release 1.1's tile input"; exit 1; }
	@cmp -s $@.tmp $@ && rm -f $@.tmp || mv $@.tmp $@

dfd_top-rtl-synth:
	$(call flow_stage,dfd_top,synth,$(FLOW_BUILD)/dfd_top/rtl/1_synth.v,\
	  $(dfd_top_RTL) flow/synth.tcl $(call flow_common,dfd_top) $(call flow_hook,dfd_top,synth),\
	  $(YOSYS) -c flow/synth.tcl,$(FLOW_BUILD)/dfd_top/rtl,$(dfd_top_RTL))

# Functional ECO on the top's routed database: the RTL's change since the layout base, as the patch of
# flow/dfd_top/feco.tcl
dfd_top-feco: dfd_top-$(call flow_eco_base,dfd_top) dfd_top-rtl-synth
	$(call flow_stage,dfd_top,feco,$(FLOW_BUILD)/dfd_top/6_feco.odb,\
	  $(FLOW_BUILD)/dfd_top/6_$(call flow_eco_base,dfd_top).odb $(FLOW_BUILD)/dfd_top/rtl/1_synth.v \
	  $(call flow_block_views,dfd_top) $(call flow_hook,dfd_top,feco) constraints/dfd_top.func.sdc $(call flow_common,dfd_top),\
	  env OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -exit flow/dfd_top/feco.tcl)
