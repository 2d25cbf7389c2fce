# Allium-RXD implementation flow

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
DESKEW_DEPTH ?=
YOSYS ?= yosys
OPENROAD ?= openroad

FLOW_PLACED := $(FLOW_BUILD)/place.odb
FLOW_OPENROAD := FLOW_BUILD=$(FLOW_BUILD) CHECK_ODB=$(FLOW_PLACED) $(OPENROAD) -no_init
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_SDC)
FLOW_RUN = FLOW_BUILD=$(FLOW_BUILD) RTL_FILES="$(RTL_FILES)" DESKEW_DEPTH=$(DESKEW_DEPTH)

.PHONY: synth floorplan scan gplace resize place cts clock-report clock-picture groute route-global route-repair route-eco route-flavour trim1 trim2 trim-flavour route layer-rc final gds picture flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
gplace: $(FLOW_BUILD)/global_place.odb
resize: $(FLOW_BUILD)/resize.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
route-global: $(FLOW_BUILD)/route_global.odb
route-repair: $(FLOW_BUILD)/route_repair.odb
route-eco: $(FLOW_BUILD)/route_eco.odb
route-flavour: $(FLOW_BUILD)/route_flavour.odb
trim1: $(FLOW_BUILD)/trim1.odb
trim2: $(FLOW_BUILD)/trim2.odb
trim-flavour: $(FLOW_BUILD)/trim_flavour.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final/allium_rxd.odb
gds: $(FLOW_BUILD)/final/allium_rxd.gds
views: $(FLOW_BUILD)/views/allium_rxd.gds

# Record the content of each stage's inputs
# A stage reruns only when this record changes, so a rebuilt but identical input leaves later stages alone. The
# build folder's name is left out, so that another spelling of the same folder reruns nothing.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)/logs
	@{ md5sum $(filter-out FORCE,$^) | sed 's| $(FLOW_BUILD)/| BUILD/|'; echo "DESKEW_DEPTH=$(DESKEW_DEPTH)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

$(FLOW_BUILD)/synth.inputs: flow/synth.tcl $(RTL_FILES)
$(FLOW_BUILD)/floorplan.inputs: flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/scan.inputs: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/global_place.inputs: flow/global_place.tcl flow/channels.tcl flow/write_bus.tcl flow/scan_stitch.tcl flow/scan_trace.tcl $(FLOW_COMMON) $(FLOW_BUILD)/scan.odb
$(FLOW_BUILD)/resize.inputs: flow/resize.tcl flow/channel_centre.tcl flow/scan_enable_tree.tcl $(FLOW_COMMON) $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/place.inputs: flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/resize.odb
$(FLOW_BUILD)/cts.inputs: flow/cts.tcl $(FLOW_COMMON) $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/groute.inputs: flow/groute.tcl flow/layer_rc.tcl $(FLOW_COMMON) $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/route_global.inputs: flow/route_global.tcl flow/layer_rc.tcl $(FLOW_COMMON) $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/route_repair.inputs: flow/route_repair.tcl flow/moves.tcl flow/layer_rc.tcl $(FLOW_COMMON) $(FLOW_BUILD)/route_global.odb
$(FLOW_BUILD)/route.inputs: flow/route.tcl flow/route_eco.tcl flow/repair_state.tcl flow/route_retry.tcl flow/extract.tcl $(FLOW_COMMON) $(FLOW_BUILD)/route_repair.odb
$(FLOW_BUILD)/route_flavour.inputs: flow/route_flavour.tcl flow/repair_state.tcl flow/extract.tcl $(FLOW_COMMON) $(FLOW_BUILD)/route_eco.odb
# Choose the database of the hold stage
# With CLOCK_TRIM=1 the two clock trim rounds and their flavour stage run between the route stage's flavour
# swaps and the hold stage, as in route-rb13. They took 2.7 hours there and take about five on the 15-core build
# machine, where with them the flow and the two sign-off runs no longer fit in one working day, so the default
# leaves them out. The register clock skew is then the route stage's (signoff/pending).
CLOCK_TRIM ?= 0
ifeq ($(CLOCK_TRIM),1)
HOLD_IN := $(FLOW_BUILD)/trim_flavour.odb
HOLD_SPEF := $(FLOW_BUILD)/trim2.spef
else
HOLD_IN := $(FLOW_BUILD)/route_flavour.odb
HOLD_SPEF := $(FLOW_BUILD)/route.spef
endif
TRIM_COMMON := flow/route_trim.tcl flow/eco_changes.tcl flow/route_retry.tcl flow/repair_state.tcl flow/extract.tcl \
	flow/layer_rc.tcl flow/eco_route.sh flow/eco_route.tcl $(FLOW_COMMON)
$(FLOW_BUILD)/trim1.inputs: $(TRIM_COMMON) $(FLOW_BUILD)/route_flavour.odb
$(FLOW_BUILD)/trim2.inputs: $(TRIM_COMMON) $(FLOW_BUILD)/trim1.odb
$(FLOW_BUILD)/trim_flavour.inputs: flow/route_flavour.tcl flow/repair_state.tcl flow/extract.tcl $(FLOW_COMMON) $(FLOW_BUILD)/trim2.odb
$(FLOW_BUILD)/route_hold.inputs: flow/route_hold.tcl flow/eco_changes.tcl flow/eco_swaps.tcl flow/repair_state.tcl flow/layer_rc.tcl $(FLOW_COMMON) \
	$(HOLD_IN)
$(FLOW_BUILD)/final.inputs: flow/final.tcl flow/final_write.tcl $(FLOW_COMMON) $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/gds.inputs: flow/gds.sh $(FLOW_BUILD)/final/allium_rxd.odb

# Run one stage, keeping its log
define flow_stage
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if $(FLOW_RUN) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
		echo "flow: $(1) finished in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(call flow_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call flow_stage,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs
	$(call flow_stage,scan,$(OPENROAD) -no_init -exit flow/scan_swap.tcl)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.inputs
	$(call flow_stage,global_place,$(OPENROAD) -no_init -exit flow/global_place.tcl)

$(FLOW_BUILD)/resize.odb: $(FLOW_BUILD)/resize.inputs
	$(call flow_stage,resize,$(OPENROAD) -no_init -exit flow/resize.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call flow_stage,place,$(OPENROAD) -no_init -exit flow/detail_place.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call flow_stage,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

# Measure insertion delay and skew, in one session for each corner and mode
# It reads the final layout with the hand-off views' extraction (make views) and builds neither, so a missing
# input fails it. For the tree stage's database on the placement estimate, give
# CLOCK_ODB=$(FLOW_BUILD)/cts.odb CLOCK_PARASITICS=estimate CLOCK_NAME=cts.
CLOCK_ODB ?= $(FLOW_BUILD)/final/allium_rxd.odb
CLOCK_PARASITICS ?= $(FLOW_BUILD)/views/allium_rxd_CORNER.spef
CLOCK_NAME ?= final
CLOCK_CORNERS ?= ss tt ff
CLOCK_MODES ?= func shift
clock-report:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@status=0; sections=; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		name=clock_report_$(CLOCK_NAME)_$${corner}_$$mode; sections="$$sections $(FLOW_BUILD)/reports/$$name.txt"; \
		rm -f $(FLOW_BUILD)/reports/$$name.txt; echo "clock report: $$corner $$mode started"; \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
			CLOCK_SECTION=$(FLOW_BUILD)/reports/$$name.txt $(OPENROAD) -no_init -exit flow/clock_report.tcl \
			> $(FLOW_BUILD)/logs/$$name.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/$$name.log; status=1; }; \
	done; done; \
	tclsh flow/clock_report.tcl $(FLOW_BUILD)/reports/clock_report_$(CLOCK_NAME).txt $$sections || status=1; \
	exit $$status

# Draw the core clock's tree by arrival at SS
clock-picture: $(FLOW_BUILD)/cts.odb
	PICTURE_ODB=$(FLOW_BUILD)/cts.odb PICTURE_PNG=$(FLOW_BUILD)/reports/clock_tree.png FLOW_BUILD=$(FLOW_BUILD) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/clock_picture.tcl

# The congestion map needs the GUI's renderer, which runs off screen.
$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.inputs
	$(call flow_stage,groute,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/groute.tcl)

$(FLOW_BUILD)/route_global.odb: $(FLOW_BUILD)/route_global.inputs
	$(call flow_stage,route_global,$(OPENROAD) -no_init -exit flow/route_global.tcl)

$(FLOW_BUILD)/route_repair.odb: $(FLOW_BUILD)/route_repair.inputs
	$(call flow_stage,route_repair,$(OPENROAD) -no_init -exit flow/route_repair.tcl)

$(FLOW_BUILD)/route_eco.odb: $(FLOW_BUILD)/route.inputs
	$(call flow_stage,route,$(OPENROAD) -no_init -exit flow/route.tcl)

# Swap flavours on the extraction of the routed database where setup, slew or capacitance still miss
$(FLOW_BUILD)/route_flavour.odb: $(FLOW_BUILD)/route_flavour.inputs
	$(call flow_stage,route_flavour,FLAVOUR_OUT=$@ $(OPENROAD) -no_init -exit flow/route_flavour.tcl)

# Trim the clock tree and repair slew and hold on the extraction, in two ECO rounds, each routed in detail
# The second round reads the first one's routed database with its own extraction (flow/route_trim.tcl).
# $(1): round, $(2): input database, $(3): its extraction, $(4): 1 to extract the input first, split the nets
# that break the slew limit and repair hold
define trim_round
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	$$(call flow_stage,$(1),TRIM_IN=$(2) TRIM_SPEF=$(3) TRIM_EXTRACT=$(4) TRIM_HOLD=$(4) TRIM_SPLIT=$(4) TRIM_OUT=$(FLOW_BUILD)/$(1)_eco.odb \
		TRIM_NAME=$(1) $(OPENROAD) -no_init -exit flow/route_trim.tcl)
	$$(call flow_stage,$(1)_route,ECO_ROUTE_IN=$(FLOW_BUILD)/$(1)_eco.odb ECO_ROUTE_OUT=$$@ ECO_ROUTE_REPORT=$(1)_route \
		ECO_ROUTE_THREADS=12 flow/eco_route.sh 4 $(OPENROAD) -no_init -exit)
endef
$(eval $(call trim_round,trim1,$(FLOW_BUILD)/route_flavour.odb,$(FLOW_BUILD)/route.spef,0))
$(eval $(call trim_round,trim2,$(FLOW_BUILD)/trim1.odb,$(FLOW_BUILD)/trim1.spef,1))

# Swap flavours once more on the extraction of the trimmed database
$(FLOW_BUILD)/trim_flavour.odb: $(FLOW_BUILD)/trim_flavour.inputs
	$(call flow_stage,trim_flavour,FLAVOUR_IN=$(FLOW_BUILD)/trim2.odb FLAVOUR_SPEF=$(FLOW_BUILD)/trim2.spef \
		FLAVOUR_OUT=$@ FLAVOUR_NAME=trim_flavour $(OPENROAD) -no_init -exit flow/route_flavour.tcl)

# Swap the slower flavour onto paths that still miss hold at FF on that extraction (no wire changes)
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route_hold.inputs
	$(call flow_stage,route_hold,HOLD_IN=$(HOLD_IN) HOLD_SPEF=$(HOLD_SPEF) \
		HOLD_OUT=$@ $(OPENROAD) -no_init -exit flow/route_hold.tcl)

# Fit the global-route estimate's layer RC to the kit's extraction of the detailed route
# It rewrites flow/layer_rc.tcl, which is committed, so it runs only by hand.
layer-rc: $(FLOW_BUILD)/route.odb
	$(call flow_stage,layer_rc,$(OPENROAD) -no_init -exit flow/layer_rc_fit.tcl)
	python3 flow/layer_rc_fit.py $(FLOW_BUILD)/reports/layer_rc_fit.spef $(FLOW_BUILD)/reports/layer_rc_fit.csv flow/layer_rc.tcl

$(FLOW_BUILD)/final/allium_rxd.odb: $(FLOW_BUILD)/final.inputs
	$(call flow_stage,final,$(OPENROAD) -no_init -exit flow/final.tcl)

$(FLOW_BUILD)/final/allium_rxd.gds: $(FLOW_BUILD)/gds.inputs
	$(call flow_stage,gds,flow/gds.sh)

# Run one session of the hand-off views: build folder, corner and, for constraints, mode
define view_stage
	@echo "views: $(1) $(2) $(3) started"
	@start=$$(date +%s); log=$(1)/logs/views_$(2)$(if $(3),_$(3)).log; \
	if VIEW_DATABASE=$(1)/final/allium_rxd.odb VIEW_FOLDER=$(1)/views VIEW_CORNER=$(2) VIEW_MODE=$(3) \
			$(OPENROAD) -no_init -exit flow/views.tcl > $$log 2>&1; then \
		echo "views: $(1) $(2) $(3) finished in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -20 $$log; echo "views: $(1) $(2) $(3) failed, see $$log"; exit 1; \
	fi
endef

# Hand-off views of one finished layout
# The argument is a build folder with final/allium_rxd.odb and final/allium_rxd.gds, and the views go to its
# views/ folder. Each corner has a session of its own, and the constraints are written last, on the slow
# corner's parasitics. The GDS is copied last, so that it marks a complete set.
VIEW_FILES := allium_rxd.gds allium_rxd.lef allium_rxd.v allium_rxd_physical.v \
	allium_rxd_ss.lib allium_rxd_tt.lib allium_rxd_ff.lib allium_rxd_ss.spef allium_rxd_tt.spef allium_rxd_ff.spef \
	allium_rxd_func.sdc allium_rxd_shift.sdc

define handoff_views
$(1)/views.inputs: flow/views.tcl $(FLOW_SDC) $(1)/final/allium_rxd.odb $(1)/final/allium_rxd.gds FORCE
	@mkdir -p $(1)/logs
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: inputs in $(1) changed"; fi

$(1)/views/allium_rxd.gds: $(1)/views.inputs
	rm -rf $(1)/views
	$$(call view_stage,$(1),ss)
	$$(call view_stage,$(1),tt)
	$$(call view_stage,$(1),ff)
	$$(call view_stage,$(1),ss,func)
	$$(call view_stage,$(1),ss,shift)
	cp $(1)/final/allium_rxd.gds $(1)/views/allium_rxd.tmp.gds
	mv $(1)/views/allium_rxd.tmp.gds $$@
	@for view in $(VIEW_FILES); do \
		if [ ! -s $(1)/views/$$$$view ]; then echo "views: $(1)/views/$$$$view is missing or empty"; rm -f $$@; exit 1; fi; \
	done
	@ls -l $(addprefix $(1)/views/,$(VIEW_FILES))
endef

$(eval $(call handoff_views,$(FLOW_BUILD)))

# Draw the placed layout
picture: $(FLOW_BUILD)/place.odb
	PICTURE_ODB=$(FLOW_BUILD)/place.odb PICTURE_PNG=$(FLOW_BUILD)/reports/place.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)
