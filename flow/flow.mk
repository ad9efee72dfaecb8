# ------------------------------------------------------------------
# flow.mk - make rules for synthesis, floorplan and placement
# ------------------------------------------------------------------

FLOW_SOURCE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_SOURCE)/..)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow

# ==================================================================
# Tools
# ==================================================================
# Eight threads unless make's command line sets another count. A run repeats exactly only at the same count.
FLOW_THREADS ?= 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Yosys and abc stall with a long TMPDIR, so every tool gets /tmp.
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/albion_ota/base
ORFS_MAKE     = env TMPDIR=/tmp TERM=dumb $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(ORFS_WORK) \
                NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Each stage runs from the project root so that the SDC paths hold.
FLOW_RUN = cd $(PROJECT_ROOT) && env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) FLOW_SOURCE=$(FLOW_SOURCE) FLOW_BUILD=$(FLOW_BUILD) \
           PROJECT_ROOT=$(PROJECT_ROOT) FLOW_DONT_USE='$(FLOW_DONT_USE)' openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log

# ==================================================================
# Stage inputs
# ==================================================================
# A stage depends on a digest of its inputs, which is rewritten only when their content changes. The paths in it
# are taken relative to the project root, so that a clone in another folder keeps a build folder copied from one.
define flow_digest
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's|  $(PROJECT_ROOT)/|  |' | cmp -s - $@ || sha256sum $(1) | sed 's|  $(PROJECT_ROOT)/|  |' > $@
endef

FLOW_RTL        = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_SDC        = $(PROJECT_ROOT)/constraints/albion_ota_func.sdc
FLOW_COMMON     = $(FLOW_SOURCE)/load.tcl $(FLOW_SDC)

$(FLOW_BUILD)/digest/synth.sha: FORCE
	$(call flow_digest,$(FLOW_RTL) $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/count_cells.tcl $(FLOW_SDC))

$(FLOW_BUILD)/digest/floorplan.sha: FORCE
	$(call flow_digest,$(FLOW_COMMON) $(FLOW_SOURCE)/floorplan.tcl $(FLOW_SOURCE)/pdn.tcl)

$(FLOW_BUILD)/digest/scan.sha: FORCE
	$(call flow_digest,$(FLOW_COMMON) $(FLOW_SOURCE)/scan_swap.tcl)

$(FLOW_BUILD)/digest/global_place.sha: FORCE
	$(call flow_digest,$(FLOW_COMMON) $(FLOW_SOURCE)/global_place.tcl)

$(FLOW_BUILD)/digest/detail_place.sha: FORCE
	$(call flow_digest,$(FLOW_COMMON) $(FLOW_SOURCE)/detail_place.tcl)

# ==================================================================
# Synthesis
# ==================================================================
$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/digest/synth.sha
	@mkdir -p $(FLOW_BUILD)/logs
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(FLOW_RUN) $(FLOW_BUILD)/logs/1_count.log $(FLOW_SOURCE)/count_cells.tcl || { rm -f $@; false; }

# ==================================================================
# Floorplan, power grid and scan swap
# ==================================================================
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(FLOW_BUILD)/digest/floorplan.sha
	$(FLOW_RUN) $(FLOW_BUILD)/logs/2_1_floorplan.log $(FLOW_SOURCE)/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/digest/scan.sha
	$(FLOW_RUN) $(FLOW_BUILD)/logs/2_2_scan.log $(FLOW_SOURCE)/scan_swap.tcl

# ==================================================================
# Placement
# ==================================================================
$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_2_scan.odb $(FLOW_BUILD)/digest/global_place.sha
	$(FLOW_RUN) $(FLOW_BUILD)/logs/3_1_global_place.log $(FLOW_SOURCE)/global_place.tcl

$(FLOW_BUILD)/3_2_detail_place.odb: $(FLOW_BUILD)/3_1_global_place.odb $(FLOW_BUILD)/digest/detail_place.sha
	$(FLOW_RUN) $(FLOW_BUILD)/logs/3_2_detail_place.log $(FLOW_SOURCE)/detail_place.tcl

# ==================================================================
# Targets
# ==================================================================
.PHONY: synth floorplan place FORCE
synth:     $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_2_scan.odb
place:     $(FLOW_BUILD)/3_2_detail_place.odb
FORCE:

# ==================================================================
# Floorplan and scan targets
# ==================================================================
FLOORPLAN_ODB   := $(FLOW_BUILD)/2_1_floorplan.odb
PLACED_ODB      := $(FLOW_BUILD)/3_2_detail_place.odb
FLOORPLAN_CHECK  = cd $(PROJECT_ROOT) && openroad -python -no_splash -exit checks/floorplan_check.py \
                   --floorplan $(FLOORPLAN_ODB) --placed $(PLACED_ODB)
