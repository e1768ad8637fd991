DESIGN := marsica_hx
THREADS ?= 4
LANES ?=
MODES := func shift bist
PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export THREADS

RTL_FILES ?= $(shell jq -r '.files[]' design.json)
sdc = $(firstword $(wildcard constraints/$(DESIGN)_$(1).sdc) build/flow_dev/$(1).sdc)
FUNC_SDC = $(call sdc,func)

SYNTH_DIR := build/synth$(if $(LANES),/lanes$(LANES))
NETLIST := build/synth/$(DESIGN).synth.v
FLOORPLAN_DB := build/floorplan/$(DESIGN).odb
GPLACE_DB := build/gplace/$(DESIGN).odb
PLACE_DB := build/place/$(DESIGN).odb
TIMING_REPORTS := $(foreach mode,$(MODES),build/place/timing_$(mode).rpt)
GPLACE_REPORTS := $(foreach mode,$(MODES),build/gplace/timing_$(mode).rpt)
DENSITY := build/place/density.txt
IMAGE := runs/$(DESIGN)_place.png

.SECONDARY:
.PHONY: all synth floorplan gplace place timing image ci-flow check-layout FORCE
all: place timing image

synth: $(SYNTH_DIR)/$(DESIGN).synth.v
floorplan: $(FLOORPLAN_DB)
gplace: $(GPLACE_DB) $(GPLACE_REPORTS)
place: $(PLACE_DB) $(TIMING_REPORTS) $(DENSITY)
timing: $(TIMING_REPORTS)
image: $(IMAGE)

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so stages follow content rather than dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage hashes only its own sections of flow/config.tcl, each a block
# under a comment that starts with the given word.
hash := \#
settings = $(foreach part,design libraries $(1),$(shell sed -n '/^$(hash) $(part)/,/^$$/p' flow/config.tcl | sha256sum | cut -c1-16))

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(RTL_FILES) $(LANES) $(call settings,synthesis))

$(SYNTH_DIR)/$(DESIGN).synth.v: $(SYNTH_DIR)/inputs.sha
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" LANES=$(LANES) \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(SYNTH_DIR)/size.txt

# floorplan, pins, scan flops and power grid
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
build/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(FUNC_SDC) $(call settings,floorplan pins power))

$(FLOORPLAN_DB): build/floorplan/inputs.sha
	NETLIST=$(NETLIST) SDC=$(FUNC_SDC) $(OPENROAD) -log build/floorplan/floorplan.log flow/floorplan.tcl

# global placement, electrical repair and legalization
build/gplace/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FUNC_SDC) flow/gplace.tcl flow/ties.tcl,$(FUNC_SDC) $(call settings,placement))

$(GPLACE_DB): build/gplace/inputs.sha
	SDC=$(FUNC_SDC) $(OPENROAD) -log build/gplace/gplace.log flow/gplace.tcl

# setup repair
build/place/inputs.sha: $(GPLACE_DB) FORCE
	$(call stamp,$(GPLACE_DB) $(FUNC_SDC) flow/place.tcl flow/scan.tcl,$(FUNC_SDC) $(call settings,placement))

$(PLACE_DB): build/place/inputs.sha
	SDC=$(FUNC_SDC) $(OPENROAD) -log build/place/place.log flow/place.tcl

# timing at the slow corner, one session a mode, after either stage
build/gplace/timing_%.sha: $(GPLACE_DB) FORCE
	$(call stamp,$(GPLACE_DB) $(call sdc,$*) flow/timing.tcl,$(call sdc,$*) $(STRICT) $(call settings,placement))

build/place/timing_%.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(call sdc,$*) flow/timing.tcl,$(call sdc,$*) $(STRICT) $(call settings,placement))

build/gplace/timing_%.rpt: build/gplace/timing_%.sha
	MODE=$* OUT=build/gplace DB=$(GPLACE_DB) SDC=$(call sdc,$*) STRICT=$(STRICT) \
	  $(OPENROAD) -log build/gplace/timing_$*.log flow/timing.tcl
	@cat build/gplace/summary_$*.txt

build/place/timing_%.rpt: build/place/timing_%.sha
	MODE=$* OUT=build/place DB=$(PLACE_DB) SDC=$(call sdc,$*) STRICT=$(STRICT) \
	  $(OPENROAD) -log build/place/timing_$*.log flow/timing.tcl
	@cat build/place/summary_$*.txt

# cell density by bin
build/place/density.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/density.tcl,$(call settings,reports))

$(DENSITY): build/place/density.sha
	DB=$(PLACE_DB) OUT=$@ $(OPENROAD) -log build/place/density.log flow/density.tcl
	@tail -1 $@

# picture of the placed design
build/place/image.sha: $(PLACE_DB) FORCE
	$(call stamp,build/place/$(DESIGN).def flow/image.py,)

$(IMAGE): build/place/image.sha
	DEF=build/place/$(DESIGN).def IMAGE=$@ $(PYTHON_EXE) flow/image.py

# the flow as CI runs it, through global placement: constraints complete and
# matched, macros legal, supplies whole
LAYOUT_DB ?= $(PLACE_DB)
check-layout: $(LAYOUT_DB)
	DB=$(LAYOUT_DB) $(OPENROAD) -log $(dir $(LAYOUT_DB))check.log flow/check.tcl

ci-flow: STRICT := 1
ci-flow: synth floorplan gplace
	$(MAKE) check-layout LAYOUT_DB=$(GPLACE_DB)

-include mk/backend.mk
-include mk/signoff.mk
include mk/ci.mk
