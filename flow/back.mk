# isoe stages from the clock tree to the final views, included after flow/stages.mk

BACK_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ifndef STAGES_MAKEFILE
$(error flow/back.mk needs flow/stages.mk included first)
endif

# Settings
# These stages always run on eight threads, whatever THREADS says, so that a rerun gives the
# same database.
BACK_THREADS := 8
# The clock tree is estimated on M5 and routed from M4 up.
MIN_CLOCK_LAYER := M4
# Setup margins in ps for repair at the tree and at global route. Each covers the largest loss
# from its stage to extracted timing that scripts/stage_margins.py has reported (106 ps at the
# tree in run 32, 57 ps at global route in run 20), with room for the 23 ps by which the figure
# moved between runs of nearly the same design (Guanaco-ISOE specification, section Stage setup
# margins, which derives them).
CTS_SETUP_MARGIN := 130
GROUTE_SETUP_MARGIN := 60
# Hold margin in ps, since flat timing at the chip level reads hold a few ps worse than the
# block alone.
HOLD_MARGIN := 10
# Extra options of setup repair. The tool's own limits stand unless a database whose timing
# means nothing needs a bound, such as "-repair_tns 0 -max_passes 20", to end in minutes.
SETUP_REPAIR_EFFORT :=
# Antenna ratio margin in percent
ANTENNA_MARGIN := 20
# Last detailed-route iteration. In run 08 the markers (Rect Only on M4 and M5) fell by about 15
# an iteration to 157 after 18 iterations, then rose to 299 when the router widened its search,
# so the stage stops at 24 and leaves the rest in droute_drc.rpt for a repair on the routed
# database.
DROUTE_END_ITER := 24

BACK_SETTINGS := FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) THREADS=$(BACK_THREADS) \
  MIN_SIGNAL_LAYER=$(MIN_SIGNAL_LAYER) MAX_SIGNAL_LAYER=$(MAX_SIGNAL_LAYER) MACRO_HALO=$(MACRO_HALO) \
  MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) \
  GROUTE_SETUP_MARGIN=$(GROUTE_SETUP_MARGIN) SETUP_REPAIR_EFFORT="$(SETUP_REPAIR_EFFORT)" \
  HOLD_MARGIN=$(HOLD_MARGIN) ANTENNA_MARGIN=$(ANTENNA_MARGIN) DROUTE_END_ITER=$(DROUTE_END_ITER)
BACK_ENV := TMPDIR=/tmp $(BACK_SETTINGS)
# The settings above go into each stamp as text, so edits elsewhere in this file rerun nothing.
BACK_INPUTS := $(STAGE_INPUTS)

.PHONY: cts groute droute eco final margins views check-final clock-skew clock-skew-damaged

# Content stamps, as for the stages up to placement
define back_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo $(BACK_SETTINGS); openroad -version; klayout -v; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

define back_stage
rm -f $@
$(BACK_ENV) openroad -no_init -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
grep '^$(1):' $(FLOW_DIR)/$(1).log
endef

# Clock tree
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/place.odb FORCE
	$(call back_stamp,$(FLOW_DIR)/place.odb flow/cts.tcl $(BACK_INPUTS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha256
	$(call back_stage,cts)

# Global route
groute: $(FLOW_DIR)/groute.odb

$(FLOW_DIR)/groute.sha256: $(FLOW_DIR)/cts.odb FORCE
	$(call back_stamp,$(FLOW_DIR)/cts.odb flow/groute.tcl $(BACK_INPUTS))

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.sha256
	$(call back_stage,groute)

# Detailed route
droute: $(FLOW_DIR)/droute.odb

$(FLOW_DIR)/droute.sha256: $(FLOW_DIR)/groute.odb FORCE
	$(call back_stamp,$(FLOW_DIR)/groute.odb flow/droute.tcl $(BACK_INPUTS))

$(FLOW_DIR)/droute.odb: $(FLOW_DIR)/droute.sha256
	$(call back_stage,droute)

# Post-route ECO
eco: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/eco.sha256: $(FLOW_DIR)/droute.odb FORCE
	$(call back_stamp,$(FLOW_DIR)/droute.odb flow/eco.tcl flow/eco_extract.tcl flow/eco_swap.tcl $(BACK_INPUTS))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha256
	$(call back_stage,eco)

# Extraction, final timing and views
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/eco.odb FORCE
	$(call back_stamp,$(FLOW_DIR)/eco.odb flow/final.tcl constraints/isoe_func.sdc $(BACK_INPUTS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha256
	$(call back_stage,final)

# The picture is drawn as for placement, in an offscreen GUI with a time limit.
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb
	rm -f $@
	$(BACK_ENV) FINAL_PICTURE=$@ QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui -exit \
	  flow/final.tcl > $(FLOW_DIR)/final_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }
	test -s $@

# Clock skew between clk registers, by clock-gate group, on the extracted database
clock-skew: $(FLOW_DIR)/final.odb
	$(BACK_ENV) openroad -no_init -exit scripts/clock_skew.tcl > $(FLOW_DIR)/clock_skew.log 2>&1 \
	  || { grep '^clock_skew:' $(FLOW_DIR)/clock_skew.log; exit 1; }
	grep '^clock_skew:' $(FLOW_DIR)/clock_skew.log

clock-skew-damaged: $(FLOW_DIR)/final.odb
	if $(BACK_ENV) DAMAGE=1 openroad -no_init -exit scripts/clock_skew.tcl > $(FLOW_DIR)/clock_skew_damaged.log 2>&1; then \
	  echo "clock-skew-damaged: the check passed a damaged copy"; exit 1; fi
	grep '^clock_skew: FAIL' $(FLOW_DIR)/clock_skew_damaged.log

# Stage margins
# Setup margins of placement, clock tree and global route against extracted timing
margins: $(FLOW_DIR)/final.odb
	python3 scripts/stage_margins.py --final $(FLOW_DIR)/final_slack.tsv \
	  $(addprefix $(FLOW_DIR)/,place_slack.tsv cts_slack.tsv groute_slack.tsv) \
	  --set place=$(PLACE_SETUP_MARGIN) --set cts=$(CTS_SETUP_MARGIN) --set groute=$(GROUTE_SETUP_MARGIN) | tee $(FLOW_DIR)/stage_margins.txt

# Hand-off views
# GDS, netlist, SPEF and the flattened SDC come from the final stage; LEF and Liberty are
# written here, one corner a session.
VIEWS_DIR := build/views

views: $(FLOW_DIR)/final.odb
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
	  $(BACK_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner openroad -no_init -exit flow/views.tcl \
	    > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS_DIR)/views_$$corner.log; \
	done
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef \
	  $(FLOW_DIR)/final.sdc $(VIEWS_DIR)/
	cp constraints/isoe_func.sdc constraints/isoe_shift.sdc $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)

# Floorplan, scan and SLVT targets held on the routed database
check-final: $(FLOW_DIR)/final.odb
	$(STAGE_ENV) DATABASE=$(FLOW_DIR)/final.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_final.log 2>&1 || { grep -v '^check_floorplan: pass' $(FLOW_DIR)/check_final.log | tail -40; exit 1; }
	grep '^check_floorplan:' $(FLOW_DIR)/check_final.log

# RC fit
# Layer and wire RC fitted to the extraction of the routed block, and the share of wire delays
# that placement estimates with it to within 10%. The table goes to flow/tech whenever the fit
# finishes, since placement sources it from there, and the target still fails when the share
# misses the bar.
.PHONY: rc-fit rc-fit-damaged

rc-fit: $(FLOW_DIR)/final.odb
	rm -f $(FLOW_DIR)/rc_fit/rc_fit.tcl
	status=0; $(BACK_ENV) openroad -no_init -exit scripts/rc_fit.tcl > $(FLOW_DIR)/rc_fit.log 2>&1 || status=$$?; \
	  grep '^rc_fit:' $(FLOW_DIR)/rc_fit.log | tail -20; \
	  if [ -s $(FLOW_DIR)/rc_fit/rc_fit.tcl ]; then cp $(FLOW_DIR)/rc_fit/rc_fit.tcl flow/tech/rc_fit.tcl; fi; \
	  exit $$status

# The check must fail with every fitted capacitance doubled.
rc-fit-damaged: $(FLOW_DIR)/final.odb
	if $(BACK_ENV) DAMAGE=1 openroad -no_init -exit scripts/rc_fit.tcl > $(FLOW_DIR)/rc_fit_damaged.log 2>&1; then \
	  echo "rc-fit-damaged: the check passed a damaged table"; exit 1; fi
	grep '^rc_fit: FAIL .* signal arcs above' $(FLOW_DIR)/rc_fit_damaged.log

# Clock-gate latency model
# The insertion delay below every clock gate, measured on the extracted final database (or on
# GATE_STAGE's database, such as cts, with placement's estimate), and its fit against the
# register count, which placement and the placement slack of the stage margins use.
.PHONY: gate-latency
GATE_STAGE ?= final
GATE_SOURCE ?= the $(GATE_STAGE) database of a make signoff run

gate-latency: $(FLOW_DIR)/$(GATE_STAGE).odb
	$(BACK_ENV) GATE_STAGE=$(GATE_STAGE) GATE_TABLE=$(FLOW_DIR)/gate_latency.tsv \
	  PORT_TABLE=$(FLOW_DIR)/port_latency.tsv CLOCK_TABLE=$(FLOW_DIR)/clock_latency.tsv \
	  openroad -no_init -exit scripts/gate_latency.tcl > $(FLOW_DIR)/gate_latency.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/gate_latency.log; exit 1; }
	grep '^gate_latency:' $(FLOW_DIR)/gate_latency.log | tail -5
	python3 scripts/gate_latency_fit.py $(FLOW_DIR)/gate_latency.tsv --ports $(FLOW_DIR)/port_latency.tsv \
	  --clocks $(FLOW_DIR)/clock_latency.tsv --source "$(GATE_SOURCE)" \
	  --out flow/gate_latency_fit.tcl
