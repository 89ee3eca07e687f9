# Katabatic-CIR: implementation flow through placement

TOP := katabatic_cir
BUILD := build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
KLAYOUT ?= klayout

# ABC hangs with an unset or dumb terminal and a long temporary path.
export TMPDIR := /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM := xterm
endif

design = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))')
RTL := $(call design,*design["files"])
CLOCK_PERIOD := $(call design,design["clocks"][0]["period_ns"])
ifeq ($(RTL),)
$(error no RTL files read from design.json)
endif
FUNC_SDC := constraints/func.sdc
CONSTRAINTS := $(FUNC_SDC) constraints/shift.sdc $(wildcard constraints/*.tcl)
SETTINGS := flow/settings.tcl

.PHONY: flow synth floorplan place check synth-trial clean FORCE
flow: place

# A stage's stamp lists the sha256 of its inputs and is rewritten only when
# that list changes, so a stage reruns on new content and never on a new date.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a stage's tool into its log, and show the log's end when it fails.
define run
@echo "$(@D): running"
@start=$$(date +%s); \
if $(1) > $(@D)/$(2).log 2>&1; then \
  echo "$(@D): done in $$(( $$(date +%s) - start )) s"; \
else \
  tail -n 30 $(@D)/$(2).log; echo "$(@D): failed, see $(@D)/$(2).log"; exit 1; \
fi
endef

# The same, skipped where the stage folder holds the file "met"
define run_unless_met
@if [ -f $(@D)/met ]; then echo "$(@D): $(2) skipped"; else \
echo "$(@D): running"; start=$$(date +%s); \
if $(1) > $(@D)/$(2).log 2>&1; then \
  echo "$(@D): done in $$(( $$(date +%s) - start )) s"; \
else \
  tail -n 30 $(@D)/$(2).log; echo "$(@D): failed, see $(@D)/$(2).log"; exit 1; \
fi; fi
endef

# Synthesis
SYNTH := $(BUILD)/synth
synth: $(SYNTH)/$(TOP).v

$(SYNTH)/inputs.sha256: $(RTL) flow/synth.tcl $(SETTINGS) design.json FORCE
	$(stamp)

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha256
	$(call run,RTL_FILES="$(RTL)" SYNTH_OUT=$(@D) CLOCK_PERIOD=$(CLOCK_PERIOD) $(YOSYS) -c flow/synth.tcl,synth)

# Cell counts of the operand file alone at three depths
TRIAL := $(SYNTH)/trial
OPF_DEPTHS := 32
synth-trial: $(foreach depth,$(OPF_DEPTHS),$(TRIAL)/opfile_$(depth)/kc_opfile.v)
	@for depth in $(OPF_DEPTHS); do \
	  awk -v depth=$$depth '/ cells$$/ {cells = $$1; area = $$2} / sg13g2_buf_/ {buffers += $$1} \
	    END {printf "OPF_ENTRIES %s: %d cells (%d without buffers), %s um2\n", depth, cells, cells - buffers, area}' \
	    $(TRIAL)/opfile_$$depth/reports/cells.txt; \
	done | tee $(TRIAL)/summary.txt

.PRECIOUS: $(TRIAL)/opfile_%/inputs.sha256 $(TRIAL)/opfile_%/kc_opfile.v
$(TRIAL)/opfile_%/inputs.sha256: $(RTL) flow/synth.tcl $(SETTINGS) FORCE
	$(stamp)

$(TRIAL)/opfile_%/kc_opfile.v: $(TRIAL)/opfile_%/inputs.sha256
	$(call run,RTL_FILES="$(RTL)" SYNTH_OUT=$(@D) SYNTH_TOP=kc_opfile SYNTH_PARAMS=OPF_ENTRIES=$* \
	  CLOCK_PERIOD=$(CLOCK_PERIOD) $(YOSYS) -c flow/synth.tcl,synth)

# Floorplan
FLOORPLAN := $(BUILD)/floorplan
floorplan: $(FLOORPLAN)/$(TOP).odb

$(FLOORPLAN)/inputs.sha256: $(SYNTH)/$(TOP).v $(CONSTRAINTS) flow/floorplan.tcl flow/common.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOORPLAN)/$(TOP).odb: $(FLOORPLAN)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) NETLIST=$(SYNTH)/$(TOP).v SDC=$(FUNC_SDC) $(OPENROAD) flow/floorplan.tcl,floorplan)

# Placement
PLACE := $(BUILD)/place
place: $(PLACE)/$(TOP).odb

$(PLACE)/inputs.sha256: $(FLOORPLAN)/$(TOP).odb $(CONSTRAINTS) flow/place.tcl flow/common.tcl flow/backend_settings.tcl flow/picture.py $(SETTINGS) FORCE
	$(stamp)

$(PLACE)/$(TOP).odb: $(PLACE)/inputs.sha256
	$(call run,STAGE_OUT=$(@D) FLOORPLAN_ODB=$(FLOORPLAN)/$(TOP).odb SDC=$(FUNC_SDC) $(OPENROAD) flow/place.tcl,place)
	$(call run,$(KLAYOUT) -zz -r flow/picture.py -rd design=$(@D)/$(TOP).def -rd lefs=$(@D)/$(TOP).lefs -rd image=$(@D)/$(TOP).png,picture)

# Floorplan and scan targets on the placed database
check: $(PLACE)/$(TOP).odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$< $(OPENROAD) scripts/opfile_placement.tcl
	CHECK_ODB=$< $(OPENROAD) scripts/check_port_register.tcl
	@mkdir -p $(BUILD)/checks
	$(KLAYOUT) -zz -r scripts/placement_picture.py -rd design=$(PLACE)/$(TOP).def -rd lefs=$(PLACE)/$(TOP).lefs \
	  -rd image=$(BUILD)/checks/opfile_placement.png

clean:
	rm -rf $(SYNTH) $(FLOORPLAN) $(PLACE)

# Model, bench and sign-off
SIGNOFF := signoff run signoff/$(TOP).toml
.PHONY: model cases fourstate function early ci ci-function ci-layout signoff

model:
	$(PYTHON) model/katabatic_model.py --selftest --check tests/cases/*.cfg.hex
	$(PYTHON) model/schedule.py

cases:
	$(PYTHON) model/make_cases.py

fourstate:
	bash scripts/fourstate_reset.sh

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(PLACE)/$(TOP).odb
	$(SIGNOFF) --early $< --out $(BUILD)/signoff/early

# The bench and mutants run beside the flow, which takes longest.
ci-function: model fourstate function

ci-layout: check early

ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

# Stages after placement and other targets
# The views and sign-off follow the fourth ECO round, which follows the two
# passes of the clock ECO; SIGNOFF_ECO=eco3, eco2 or eco stops earlier.
SIGNOFF_ECO ?= eco4
include $(wildcard flow/*.mk)

# From a clean checkout to the GDS with its ECO and the views, then the whole
# sign-off run and our own checks. Every check runs even when an earlier one
# fails. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv,
# for a change that moves them; --release applies the release bars.
SIGNOFF_FLAGS ?=
signoff: $(VIEWS)/done
	@status=0; \
	$(SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(PYTHON) scripts/scan_shift.py $(SCAN)/$(TOP).odb || status=1; \
	bash scripts/fourstate_reset.sh || status=1; \
	CHECK_ODB=$(FINAL)/$(TOP).odb CHECK_SPEF_DIR=$(BUILD)/signoff/full/parasitics $(OPENROAD) scripts/opfile_report.tcl || status=1; \
	CHECK_ODB=$(FINAL)/$(TOP).odb CHECK_SPEF_DIR=$(BUILD)/signoff/full/parasitics CHECK_FLAGS=--require-tree $(OPENROAD) scripts/check_targets.tcl || status=1; \
	CHECK_ODB=$(PLACE)/$(TOP).odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_ODB=$(FINAL)/$(TOP).odb $(OPENROAD) scripts/opfile_placement.tcl || status=1; \
	CHECK_ODB=$(FINAL)/$(TOP).odb $(OPENROAD) scripts/check_port_register.tcl || status=1; \
	exit $$status

# The LEF and the Liberty models are committed under views/, and sign-off holds
# them to the ones just built. This copies a new build's over them.
.PHONY: commit-views
commit-views: $(VIEWS)/done
	cp $(VIEWS)/$(TOP).lef $(foreach key,$(VIEW_KEYS),$(VIEWS)/$(TOP)_$(key).lib) views/
