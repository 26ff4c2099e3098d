# -----------------------------------------------------------------------------
# Makefile : Imber-ECR implementation flow and checks
# -----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := help

BLOCK          ?= rebuild_partition
NUM_THREADS    ?= 6
PYTHON_EXE     ?= python3
ABSTRACT_SOURCE ?= 6_final
CORNERS        := slow typical fast
BLOCKS         := rebuild_partition imber_ecr
# Blocks whose final stage starts from the ECO stage, and its passes at most
ECO_BLOCKS     := rebuild_partition imber_ecr
ECO_PASSES     ?= 3

export BLOCK NUM_THREADS PYTHON_EXE ABSTRACT_SOURCE
export PROJECT_ROOT := $(CURDIR)
export TMPDIR       := /tmp

ifndef FLOW_HOME
$(error FLOW_HOME must point at the flow scripts with the asap7 platform)
endif

OPENROAD       := openroad -no_init -no_splash -exit
FLOW_LIB       := $(wildcard flow/lib/*.tcl)

.PHONY: help tech synth synth-timing floorplan gpl place tree cts grt route eco final gds abstract views signoff power-sources FORCE
.PHONY: check-floorplan check-floorplan-bad ci-flow ci-early ci-signoff ci
.PHONY: check-scan-partition check-scan-top readme-image
FORCE:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of its prerequisites' content and the settings named
# in STAMP_SETTINGS. It is rewritten only when that hash changes, so a stage
# reruns when its inputs change and not when they are merely touched.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $@ changed"; fi
endef

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

TECH           := build/tech/tech.tcl build/tech/yosys.tcl

build/tech/tech.stamp: FORCE flow/tech/make_tech.tcl flow/tech/layer_rc_rebuild_partition.tcl flow/tech/layer_rc_imber_ecr.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/config.mk
	$(stamp)

$(TECH) &: build/tech/tech.stamp
	$(OPENROAD) flow/tech/make_tech.tcl

tech: $(TECH)

# ------------------------------------------------------------------------------
# Block stages
# ------------------------------------------------------------------------------

design_json     = $(if $(filter imber_ecr,$(1)),design.json,designs/$(1).json)
design_rtl      = $(shell $(PYTHON_EXE) flow/lib/design_files.py $(call design_json,$(1)) | tail -n +2)
block_settings  = $(wildcard flow/blocks/$(1)/setup.tcl) flow/blocks/$(1)/floorplan.tcl constraints/$(1).func.sdc
hard_blocks     = $(shell $(PYTHON_EXE) flow/lib/design_files.py --hard $(call design_json,$(1)))
views_of        = $(addprefix build/$(1)/views/,$(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib))
block_views     = $(foreach hard,$(call hard_blocks,$(1)),$(call views_of,$(hard)))
block_gds       = $(foreach hard,$(call hard_blocks,$(1)),build/$(hard)/6_final.gds)
spefs_of        = $(foreach corner,$(CORNERS),build/$(1)/6_final.$(corner).spef)
routed_stage    = $(if $(filter $(1),$(ECO_BLOCKS)),5_eco,5_route)
final_files     = $(addprefix build/$(1)/,6_final.odb 6_final.def 6_final.v 6_final.gds_inputs) $(call spefs_of,$(1))
abstract_inputs = build/$(1)/$(ABSTRACT_SOURCE).odb $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(call spefs_of,$(1)))
handoff_sources = build/$(1)/6_final.gds build/$(1)/6_final.v $(call spefs_of,$(1)) $(call views_of,$(1)) \
                  constraints/$(1).func.sdc constraints/$(1).shift.sdc

# Run a stage with its log; BLOCK is set per target
define run_stage
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) $(OPENROAD) flow/stages/$(2).tcl 2>&1 | tee build/$(1)/logs/$(2).log
endef

# Further ECO passes, each from the saved and extracted result of the pass
# before it, while its finish step leaves a negative WNS or a pin over its
# limit, at most ECO_PASSES passes in all (R30: the partition's second pass
# took two scan-enable pins over the slew limit to none). Each pass's summary
# and logs are kept under its number. What the last pass leaves open is
# warned of and left to the sign-off run; a summary that cannot be read
# fails the stage.
define eco_passes
	@pass=$$$$(cat build/$(1)/eco_pass/pass); \
	while :; do \
	  status=0; $(PYTHON_EXE) scripts/eco_open.py build/$(1)/reports/5_eco_summary.rpt || status=$$$$?; \
	  [ $$$$status = 0 ] && break; \
	  [ $$$$status = 1 ] || exit 1; \
	  if [ $$$$pass -ge $(ECO_PASSES) ]; then echo "FLOW-WARNING ECO stage of $(1) open after $$$$pass passes"; break; fi; \
	  pass=$$$$((pass + 1)); \
	  BLOCK=$(1) ECO_SOURCE=5_eco $(OPENROAD) flow/stages/eco.tcl 2>&1 | tee build/$(1)/logs/eco_pass$$$$pass.log || exit 1; \
	  BLOCK=$(1) $(OPENROAD) flow/stages/eco_finish.tcl 2>&1 | tee build/$(1)/logs/eco_finish_pass$$$$pass.log || exit 1; \
	  $(call eco_checkpoint,$(1),$$$${pass}); \
	done
endef

# The result of each finished pass is kept in eco_pass/ with the stamp that
# it was built under, so that a stage stopped in a later pass resumes after
# the last finished one instead of from the routed database (a top pass took
# 2 h 40 min in R45).
eco_checkpoint = mkdir -p build/$(1)/eco_pass \
	  && cp build/$(1)/reports/5_eco_summary.rpt build/$(1)/reports/5_eco_pass$(2)_summary.rpt \
	  && cp build/$(1)/5_eco.odb build/$(1)/5_eco.spef build/$(1)/reports/5_eco_summary.rpt build/$(1)/eco_pass/ \
	  && cp build/$(1)/eco.stamp build/$(1)/eco_pass/eco.stamp && echo $(2) > build/$(1)/eco_pass/pass

define block_rules

# Synthesis
build/$(1)/synth.stamp: FORCE $(call design_json,$(1)) $(call design_rtl,$(1)) flow/stages/synth.tcl flow/lib/design_files.py build/tech/yosys.tcl
	$$(stamp)

build/$(1)/1_synth.v: build/$(1)/synth.stamp
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) yosys -q -l build/$(1)/logs/synth.log -c flow/stages/synth.tcl
	@tail -n 4 build/$(1)/reports/synth_stat.rpt

# Slow-corner timing of the netlist, without wires
build/$(1)/reports/1_synth_summary.rpt: build/$(1)/1_synth.v flow/stages/synth_report.tcl constraints/$(1).func.sdc build/tech/tech.tcl $(call block_views,$(1))
	$(call run_stage,$(1),synth_report)

# Floorplan with scan flops
build/$(1)/floorplan.stamp: FORCE build/$(1)/1_synth.v flow/stages/floorplan.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	$$(stamp)

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.stamp
	$(call run_stage,$(1),floorplan)

# Global placement and scan stitching
build/$(1)/gpl.stamp: FORCE build/$(1)/2_floorplan.odb flow/stages/global_place.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	$$(stamp)

build/$(1)/3_gpl.odb: build/$(1)/gpl.stamp
	$(call run_stage,$(1),global_place)

# Repair, legalization and setup repair
build/$(1)/place.stamp: FORCE build/$(1)/3_gpl.odb flow/stages/place.tcl flow/stages/image.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	$$(stamp)

build/$(1)/3_place.odb: build/$(1)/place.stamp
	$(call run_stage,$(1),place)
	BLOCK=$(1) STAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/stages/image.tcl 2>&1 \
	  | tee build/$(1)/logs/image.log

# Clock tree, with the block's own tree script where it has one
build/$(1)/tree.stamp: FORCE build/$(1)/3_place.odb flow/stages/tree.tcl $(FLOW_LIB) $(call block_settings,$(1)) $(wildcard flow/blocks/$(1)/clock_tree.tcl) build/tech/tech.tcl $(call block_views,$(1))
	$$(stamp)

build/$(1)/4_tree.odb: build/$(1)/tree.stamp
	$(call run_stage,$(1),tree)

# Repair on the built tree
build/$(1)/cts.stamp: FORCE build/$(1)/4_tree.odb flow/stages/cts.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	$$(stamp)

build/$(1)/4_cts.odb: build/$(1)/cts.stamp
	$(call run_stage,$(1),cts)

# Global route and repair on its parasitics
build/$(1)/grt.stamp: FORCE build/$(1)/4_cts.odb flow/stages/grt.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	$$(stamp)

build/$(1)/5_grt.odb: build/$(1)/grt.stamp
	$(call run_stage,$(1),grt)

# Detailed route
build/$(1)/route.stamp: FORCE build/$(1)/5_grt.odb flow/stages/route.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	$$(stamp)

build/$(1)/5_route.odb: build/$(1)/route.stamp
	$(call run_stage,$(1),route)

# Timing repair on the routed database with extracted parasitics. The routed
# database is extracted in a session of its own first (ECO_STEP=extract),
# because extraction rewrites the wires of the database in its session. The
# markers left by the route, the extraction and the timing of the result
# follow in another session (eco_finish.tcl). The ECO session saves 5_eco.odb
# before its finish step and each further pass reads and saves it again, so
# the stage marks itself running until its last pass ends. A stage that was
# stopped on the way loses its database and resumes after its last finished
# pass (eco_pass/), or from the start when no pass had finished: in the
# clean run of R39 a session stop killed the finish step's marker round, and
# the next make took the ECO session's database as the stage's result. Its
# stamp is then touched, since make has already seen the database before the
# stamp's recipe removes it.
build/$(1)/eco.stamp: FORCE build/$(1)/5_route.odb flow/stages/eco.tcl flow/stages/eco_finish.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	@if [ -f build/$(1)/eco.running ]; then rm -f build/$(1)/5_eco.odb; echo "ECO stage of $(1) was stopped before its end and runs again"; fi
	$$(stamp)
	@if [ -f build/$(1)/eco.running ]; then touch $$@; fi

build/$(1)/5_eco.odb: build/$(1)/eco.stamp
	@mkdir -p build/$(1)/logs
	@touch build/$(1)/eco.running
	@if [ -f build/$(1)/eco_pass/pass ] && cmp -s build/$(1)/eco.stamp build/$(1)/eco_pass/eco.stamp; then \
	  cp build/$(1)/eco_pass/5_eco.odb build/$(1)/eco_pass/5_eco.spef build/$(1)/ \
	    && cp build/$(1)/eco_pass/5_eco_summary.rpt build/$(1)/reports/ || exit 1; \
	  echo "ECO stage of $(1) resumes after its pass $$$$(cat build/$(1)/eco_pass/pass)"; \
	else \
	  rm -rf build/$(1)/eco_pass; \
	  BLOCK=$(1) ECO_STEP=extract $(OPENROAD) flow/stages/eco.tcl 2>&1 | tee build/$(1)/logs/eco_extract.log || exit 1; \
	  BLOCK=$(1) $(OPENROAD) flow/stages/eco.tcl 2>&1 | tee build/$(1)/logs/eco.log || exit 1; \
	  BLOCK=$(1) $(OPENROAD) flow/stages/eco_finish.tcl 2>&1 | tee build/$(1)/logs/eco_finish.log || exit 1; \
	  $(call eco_checkpoint,$(1),1); \
	fi
	$(call eco_passes,$(1))
	@rm -f build/$(1)/eco.running

# Fill, extraction and final timing, from the ECO stage where the block has one
build/$(1)/final.stamp: FORCE build/$(1)/$(call routed_stage,$(1)).odb flow/stages/final.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl $(call block_views,$(1))
	@if [ -f build/$(1)/final.running ]; then rm -f $(call final_files,$(1)); echo "final stage of $(1) was stopped before its end and runs again"; fi
	$$(stamp)
	@if [ -f build/$(1)/final.running ]; then touch $$@; fi

$(call final_files,$(1)) &: build/$(1)/final.stamp
	@mkdir -p build/$(1)/logs
	@touch build/$(1)/final.running
	BLOCK=$(1) ROUTED_STAGE=$(call routed_stage,$(1)) $(OPENROAD) flow/stages/final.tcl 2>&1 | tee build/$(1)/logs/final.log
	BLOCK=$(1) STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/stages/image.tcl 2>&1 \
	  | tee build/$(1)/logs/image_final.log
	@rm -f build/$(1)/final.running

# Layout stream of the final DEF with the cells and hardened blocks
build/$(1)/6_final.gds: build/$(1)/6_final.def build/$(1)/6_final.gds_inputs flow/stages/gds.py $(call block_gds,$(1))
	$(PYTHON_EXE) flow/stages/gds.py build/$(1)/6_final.gds_inputs $$@ 2>&1 | tee build/$(1)/logs/gds.log

# LEF and one Liberty view a corner, one session for each corner, slow first,
# which also writes the LEF
build/$(1)/views.stamp: private STAMP_SETTINGS = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
build/$(1)/views.stamp: FORCE $(call abstract_inputs,$(1)) flow/stages/abstract.tcl $(FLOW_LIB) $(call block_settings,$(1)) build/tech/tech.tcl
	$$(stamp)

$(call views_of,$(1)) &: build/$(1)/views.stamp
	@mkdir -p build/$(1)/logs
	for corner in $(CORNERS); do \
	  BLOCK=$(1) CORNER=$$$$corner $(OPENROAD) flow/stages/abstract.tcl 2>&1 \
	    | tee build/$(1)/logs/abstract_$$$$corner.log || exit 1; \
	done

# Hand-off views under their block names
build/$(1)/handoff/manifest.txt: $(call handoff_sources,$(1))
	rm -rf build/$(1)/handoff.partial
	mkdir -p build/$(1)/handoff.partial
	cp build/$(1)/6_final.gds build/$(1)/handoff.partial/$(1).gds
	cp build/$(1)/6_final.v   build/$(1)/handoff.partial/$(1).v
	cp build/$(1)/views/$(1).lef build/$(1)/handoff.partial/$(1).lef
	for corner in $(CORNERS); do \
	  cp build/$(1)/views/$(1)_$$$$corner.lib build/$(1)/handoff.partial/$(1)_$$$$corner.lib; \
	  cp build/$(1)/6_final.$$$$corner.spef build/$(1)/handoff.partial/$(1)_$$$$corner.spef; \
	done
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc build/$(1)/handoff.partial/
	cd build/$(1)/handoff.partial && sha256sum * > manifest.txt
	rm -rf build/$(1)/handoff
	mv build/$(1)/handoff.partial build/$(1)/handoff

endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# ------------------------------------------------------------------------------
# Targets by stage
# ------------------------------------------------------------------------------

synth:     build/$(BLOCK)/1_synth.v
synth-timing: build/$(BLOCK)/reports/1_synth_summary.rpt
floorplan: build/$(BLOCK)/2_floorplan.odb
gpl:       build/$(BLOCK)/3_gpl.odb
place:     build/$(BLOCK)/3_place.odb
tree:      build/$(BLOCK)/4_tree.odb
cts:       build/$(BLOCK)/4_cts.odb
grt:       build/$(BLOCK)/5_grt.odb
route:     build/$(BLOCK)/5_route.odb
eco:       build/$(BLOCK)/5_eco.odb
final:     build/$(BLOCK)/6_final.odb
gds:       build/$(BLOCK)/6_final.gds
abstract:  $(call views_of,$(BLOCK))
views:     build/$(BLOCK)/handoff/manifest.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks of the targets that the sign-off command does not
# measure
-include flow/checks.mk
include flow/sim.mk

# Every level is built to GDS and its views, the partition first, and each is
# judged by the sign-off command. The project's own checks follow as make
# targets listed in SIGNOFF_CHECKS. Every step runs, and the target fails at
# the end if any step failed.
SIGNOFF_CHECKS ?= checks check-reset-x check-scan-partition check-scan-top

# Scan chains flushed in the final netlists of both levels
check-scan-partition:
	$(MAKE) --no-print-directory check-scan BLOCK=rebuild_partition STAGE=6_final

check-scan-top:
	$(MAKE) --no-print-directory check-scan BLOCK=imber_ecr STAGE=6_final

# The bump feed points of the top's IR check follow its floorplan. The copy
# under signoff/ is generated here and committed, because the sign-off
# configuration includes it.
power-sources: build/imber_ecr/2_floorplan.odb
	{ printf '%s\n' \
	    '# -----------------------------------------------------------------------------' \
	    '# imber_ecr.power.toml : bump feed points for the IR check' \
	    '# -----------------------------------------------------------------------------' \
	    '# Generated from the floorplan stage by make power-sources, do not edit.' ''; \
	  cat build/imber_ecr/reports/power_sources.toml; } > signoff/imber_ecr.power.toml

# The README's small picture, generated from the routed picture of the top
readme-image: doc/images/imber_ecr_routed.png
	convert $< -resize 480x -strip -colors 128 doc/images/imber_ecr_small.png

signoff:
	@failed=0; \
	for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory views BLOCK=$$block ABSTRACT_SOURCE=6_final || { failed=$$((failed + 1)); break; }; \
	  if [ $$block = imber_ecr ]; then $(MAKE) --no-print-directory power-sources || failed=$$((failed + 1)); fi; \
	  signoff run signoff/$$block.toml -j $(NUM_THREADS) --out build/signoff/$$block || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "make signoff: $$failed steps failed"; \
	[ $$failed = 0 ]

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

# Any stage database from the global placement on (STAGE=3_place)
STAGE          ?= 3_gpl

check-floorplan: build/$(BLOCK)/$(STAGE).odb
	BLOCK=$(BLOCK) CHECK_INPUT=build/$(BLOCK)/$(STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee build/$(BLOCK)/reports/check_floorplan_$(STAGE).rpt

# The committed bad input has in_valid on the east edge, and the check must
# fail on exactly that.
check-floorplan-bad: build/tech/tech.tcl
	@mkdir -p build/check
	! BLOCK=rebuild_partition CHECK_INPUT=tests/cases/floorplan_pin_wrong_side.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/check/floorplan_pin_wrong_side.log 2>&1
	grep -q "^FAIL  pin sides .*in_valid on east, not west" build/check/floorplan_pin_wrong_side.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The partition through global placement. Each stage fails on an unmatched
# SDC query, an unconstrained endpoint, an illegal macro or an open supply.
ci-flow:
	$(MAKE) gpl BLOCK=rebuild_partition

# Early sign-off on the placed partition and on the top's netlist
ci-early: build/rebuild_partition/3_gpl.odb build/imber_ecr/1_synth.v
	signoff run signoff/rebuild_partition.toml --early build/rebuild_partition/3_gpl.odb
	signoff run signoff/imber_ecr.toml --early build/imber_ecr/1_synth.v

CI_SIGNOFF_CHECKS ?= lock,design,bench

ci-signoff:
	signoff run signoff/imber_ecr.toml --only $(CI_SIGNOFF_CHECKS)

# Every CI step runs, and the target fails at the end if any step failed.
CI_STEPS       ?= ci-signoff ci-flow check-floorplan check-floorplan-bad ci-early

ci:
	@failed=0; \
	for step in $(CI_STEPS); do \
	  echo "CI-STEP $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step BLOCK=rebuild_partition; then \
	    echo "CI-STEP $$step: pass ($$((SECONDS - start)) s)"; \
	  else \
	    echo "CI-STEP $$step: FAIL ($$((SECONDS - start)) s)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "CI steps: $$failed failed"; \
	[ $$failed = 0 ]

help:
	@echo "make tech                          technology set-up in build/tech"
	@echo "make synth|floorplan|gpl|place|tree|cts|grt|route|final|gds BLOCK=rebuild_partition|imber_ecr"
	@echo "make eco BLOCK=...                 timing repair on the routed database, ahead of final (ECO_PASSES=$(ECO_PASSES))"
	@echo "make abstract BLOCK=...            LEF and Liberty views (ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))"
	@echo "make views BLOCK=...               hand-off views in build/BLOCK/handoff"
	@echo "make signoff                       every level to GDS, then sign-off and SIGNOFF_CHECKS"
	@echo "make power-sources                 bump feed points of the top's IR check into signoff/"
	@echo "make synth-timing BLOCK=...        slow-corner timing of the netlist"
	@echo "make check-floorplan BLOCK=...     floorplan and scan targets (STAGE=$(STAGE))"
	@echo "make check-floorplan-bad           the check must fail on the kept bad input"
	@echo "make ci-flow                       partition through global placement"
	@echo "make ci                            every CI step"
	@echo "NUM_THREADS=$(NUM_THREADS)"

