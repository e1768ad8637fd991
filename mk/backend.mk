CTS_DB := build/cts/$(DESIGN).odb
ROUTE_DB := build/route/$(DESIGN).odb
ECO_DB := build/eco/$(DESIGN).odb
ECO2_DB := build/eco2/$(DESIGN).odb
# The finish takes the second ECO pass's database (ECO=2), which judges the
# nets that the first pass changed on their routed wires; ECO=1 takes the
# first pass's and ECO=0 the routed one.
ECO ?= 2
ROUTED_DB := $(if $(filter 2,$(ECO)),$(ECO2_DB),$(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTE_DB)))
FINAL_DB := build/final/$(DESIGN).odb
GDS := build/final/$(DESIGN).gds
VIEW_CORNERS := slow typ fast
PORTS_SDC := $(wildcard constraints/$(DESIGN)_ports.sdc)
VIEWS := build/views/$(DESIGN).gds build/views/$(DESIGN).v build/views/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),build/views/$(DESIGN)_$(corner).lib build/views/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(MODES),build/views/$(DESIGN)_$(mode).sdc)

# sections of flow/config_backend.tcl, as settings does for flow/config.tcl
backend_settings = $(foreach part,corners $(1),$(shell sed -n '/^$(hash) $(part)/,/^$$/p' flow/config_backend.tcl | sha256sum | cut -c1-16))

.PHONY: cts route eco eco2 finish views image-final
cts: $(CTS_DB) $(foreach mode,$(MODES),build/cts/timing_$(mode).rpt)
route: $(ROUTE_DB) $(foreach mode,$(MODES),build/route/timing_$(mode).rpt)
eco: $(ECO_DB) $(foreach mode,$(MODES),build/eco/timing_$(mode).rpt)
eco2: $(ECO2_DB) $(foreach mode,$(MODES),build/eco2/timing_$(mode).rpt)
finish: $(FINAL_DB) $(GDS)
views: $(VIEWS)

# clock tree and timing repair
build/cts/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(FUNC_SDC) $(PORTS_SDC) flow/cts.tcl flow/gate_clone.tcl flow/root_gates.tcl flow/clock_balance.tcl flow/port_clock.tcl flow/chains.tcl,$(FUNC_SDC) $(call settings,synthesis placement) $(call backend_settings,clock SRAM timing))

$(CTS_DB): build/cts/inputs.sha
	DB=$(PLACE_DB) OUT=build/cts SDC=$(FUNC_SDC) $(OPENROAD) -log build/cts/cts.log flow/cts.tcl

# routing
build/route/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FUNC_SDC) $(PORTS_SDC) flow/route.tcl flow/guides.tcl flow/chains.tcl,$(FUNC_SDC) $(call settings,synthesis placement) $(call backend_settings,timing global antennas detailed))

$(ROUTE_DB): build/route/inputs.sha
	DB=$(CTS_DB) OUT=build/route SDC=$(FUNC_SDC) $(OPENROAD) -log build/route/route.log flow/route.tcl

# ECO on the routed database
build/eco/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(FUNC_SDC) $(PORTS_SDC) flow/eco.tcl flow/guides.tcl flow/port_clock.tcl flow/eco_port_clock.tcl flow/extract.tcl,$(FUNC_SDC) $(call settings,synthesis placement) $(call backend_settings,timing global detailed ECO extraction))

$(ECO_DB): build/eco/inputs.sha
	ECO_PHASE=extract DB=$(ROUTE_DB) OUT=build/eco SDC=$(FUNC_SDC) $(OPENROAD) -log build/eco/extract.log flow/eco.tcl
	DB=$(ROUTE_DB) OUT=build/eco SDC=$(FUNC_SDC) ECO_SPEF=build/eco/$(DESIGN)_before $(OPENROAD) -log build/eco/eco.log flow/eco.tcl

# A second ECO pass on the first one's database, judged on the first one's
# extraction after its routing: the nets that the first pass changed were
# timed on placement estimates there.
build/eco2/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) build/eco/$(DESIGN)_after_slow.spef build/eco/$(DESIGN)_after_fast.spef $(FUNC_SDC) $(PORTS_SDC) flow/eco.tcl flow/guides.tcl flow/port_clock.tcl flow/eco_port_clock.tcl flow/extract.tcl,$(FUNC_SDC) $(call settings,synthesis placement) $(call backend_settings,timing global detailed ECO extraction))

$(ECO2_DB): build/eco2/inputs.sha
	ECO_PASS=2 DB=$(ECO_DB) OUT=build/eco2 SDC=$(FUNC_SDC) ECO_SPEF=build/eco/$(DESIGN)_after $(OPENROAD) -log build/eco2/eco.log flow/eco.tcl

# timing per mode at both corners, estimated after the tree and extracted after routing
parasitics_cts := placement
parasitics_route := extract
parasitics_eco := extract
parasitics_eco2 := extract
define stage_timing
build/$(1)/timing_%.sha: build/$(1)/$(DESIGN).odb FORCE
	$$(call stamp,build/$(1)/$(DESIGN).odb $$(call sdc,$$*) $(PORTS_SDC) flow/backend_timing.tcl flow/extract.tcl,$$(call sdc,$$*) $$(call backend_settings,extraction))

build/$(1)/timing_%.rpt: build/$(1)/timing_%.sha
	MODE=$$* OUT=build/$(1) DB=build/$(1)/$(DESIGN).odb SDC=$$(call sdc,$$*) PARASITICS=$(parasitics_$(1)) \
	  $$(OPENROAD) -log build/$(1)/timing_$$*.log flow/backend_timing.tcl
	@cat build/$(1)/summary_$$*.txt
endef
$(eval $(call stage_timing,cts))
$(eval $(call stage_timing,route))
$(eval $(call stage_timing,eco))
$(eval $(call stage_timing,eco2))

# fill, final netlist and GDS
build/final/inputs.sha: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) flow/finish.tcl flow/stream.py,$(call backend_settings,finishing))

$(FINAL_DB): build/final/inputs.sha
	DB=$(ROUTED_DB) OUT=build/final $(OPENROAD) -log build/final/finish.log flow/finish.tcl

$(GDS): $(FINAL_DB) ;

# hand-off views: the finish's GDS and netlist, LEF, Liberty and SPEF a
# corner at a time, and the constraints
build/views/$(DESIGN).gds: $(GDS)
	@mkdir -p $(dir $@)
	cp $< $@

build/views/$(DESIGN).v: $(FINAL_DB)
	@mkdir -p $(dir $@)
	cp $(FINAL_DB:.odb=.v) $@

build/views/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(FUNC_SDC) $(PORTS_SDC) flow/views.tcl flow/extract.tcl,$(FUNC_SDC) $(call backend_settings,extraction))

build/views/$(DESIGN)_%.lib: build/views/inputs.sha
	CORNER=$* DB=$(FINAL_DB) OUT=build/views SDC=$(FUNC_SDC) $(OPENROAD) -log build/views/views_$*.log flow/views.tcl

build/views/$(DESIGN)_%.spef: build/views/$(DESIGN)_%.lib ;

build/views/$(DESIGN).lef: build/views/$(DESIGN)_slow.lib ;

build/views/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(PORTS_SDC)
	@mkdir -p $(dir $@)
	cp $< $@
	$(if $(PORTS_SDC),cp $(PORTS_SDC) build/views/)

# picture of the finished design
FINAL_IMAGE := runs/$(DESIGN)_final.png
image-final: $(FINAL_IMAGE)
build/final/image.sha: $(FINAL_DB) FORCE
	$(call stamp,build/final/$(DESIGN).def flow/image.py,)

$(FINAL_IMAGE): build/final/image.sha
	DEF=build/final/$(DESIGN).def IMAGE=$@ IMAGE_SOURCE="the finished DEF" $(PYTHON_EXE) flow/image.py

# the outline that brings the routed design to the target utilization
.PHONY: outline
outline: build/route/outline.txt
build/route/outline.txt: $(ROUTE_DB) flow/outline.tcl
	DB=$(ROUTE_DB) OUT=$@ $(OPENROAD) -log build/route/outline.log flow/outline.tcl

# Clock-network power of a tree database on the clock activity of the last
# sign-off's power runs (flow/clock_power.tcl says what it counts).
CLOCK_POWER_DB ?= $(CTS_DB)
CLOCK_POWER_OUT ?= build/cts/clock_power.txt
IDLE_ACTIVITY ?= build/idle_ratio/idle/activity/activity.tcl
VIRUS_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl
.PHONY: clock-power
clock-power: $(CLOCK_POWER_DB)
	@mkdir -p $(dir $(CLOCK_POWER_OUT))
	DB=$(CLOCK_POWER_DB) SDC=$(FUNC_SDC) OUT=$(CLOCK_POWER_OUT) ACTIVITY="idle=$(IDLE_ACTIVITY) virus=$(VIRUS_ACTIVITY)" \
	  $(OPENROAD) -log $(basename $(CLOCK_POWER_OUT)).log flow/clock_power.tcl

# nets routed round the SRAM rows, from the global routes
.PHONY: detours
detours: build/route/detours.txt
build/route/detours.txt: build/route/$(DESIGN)_global.odb flow/detours.tcl
	DB=$< OUT=$@ $(OPENROAD) -log build/route/detours.log flow/detours.tcl
