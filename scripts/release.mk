# RELEASE SIGN-OFF
# Release 1.5: release 1.2's levels to GDS, ECO 1 on its top, the threshold
# swap at both levels and ECO 2 on the swapped top, then the whole sign-off
# run of the swapped tile and ECO 2's top with the release bars, another draw
# of the DRC windows at each level, and the project's own checks on both
# layouts. A build step that fails stops the run. The sign-off runs and the
# checks all run whatever the others give, and the summary fails unless every
# configuration says SIGNOFF PASS, every extra DRC draw passes and every check
# passes.
RELEASE_DIR := $(BUILD)/signoff
RELEASE_SUMMARY := $(RELEASE_DIR)/summary.txt
RELEASE_LEVELS := dpc_tile_vt dpc_top_eco2
RELEASE_BUILD := synth gds views eco1-gds vt-gds vt-tile-views eco2-gds
RELEASE_DRC_LEVELS := dpc_tile_vt dpc_top_eco2
RELEASE_DRC_SEED ?= 13
RELEASE_CHECKS := eco2-check-floorplan eco2-check-slices eco2-check-scan eco2-check-xstate eco2-check-xstate-gates \
  eco2-check-vt eco2-check-idle-power eco2-flat-timing eco2-check-clock-tree eco2-equiv equiv-booth handoff
SIGNOFF_JOBS ?= 8
RELEASE_FLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST))
# A recipe line that names $(MAKE) runs even under make -n. The checks' lines
# also write their status, so they call make through this name instead.
RELEASE_CHECK_MAKE = $(MAKE) $(RELEASE_FLAGS)

# Earlier releases, each signed off whole into a folder of its own.
SIGNOFF_V1_2 := dpc_tile dpc_top
SIGNOFF_V1_3 := dpc_tile dpc_top_eco1
SIGNOFF_V1_4_1 := dpc_tile_vt dpc_top_vt
RECORD_LEVELS ?= $(RELEASE_LEVELS)

.PHONY: signoff release-build release-signoff release-drc release-checks signoff-summary signoff-record \
  signoff-v1.2 signoff-v1.3 signoff-v1.4.1

signoff:
	@rm -rf $(RELEASE_DIR)/checks $(RELEASE_SUMMARY) $(foreach level,$(RELEASE_LEVELS),$(RELEASE_DIR)/$(level).log) \
	  $(foreach level,$(RELEASE_DRC_LEVELS),$(RELEASE_DIR)/$(level).drc_seed.log)
	$(MAKE) $(RELEASE_FLAGS) release-build
	@$(MAKE) $(RELEASE_FLAGS) release-signoff || true
	@$(MAKE) $(RELEASE_FLAGS) release-drc || true
	@$(MAKE) $(RELEASE_FLAGS) release-checks || true
	@$(MAKE) $(RELEASE_FLAGS) signoff-summary

# Each build target in turn, so that the first to fail ends the run.
release-build:
	$(foreach target,$(RELEASE_BUILD),$(MAKE) $(RELEASE_FLAGS) $(target) &&) true

# The arguments are the folder, the configurations, the run's option and the
# log's suffix. The tile goes first, because the top's levels check reads the
# tile's run from the folder beside its own.
whole_runs = mkdir -p $(1); $(foreach level,$(2),signoff run signoff/$(level).toml -j $(SIGNOFF_JOBS) $(3) \
  --out $(1)/$(level) > $(1)/$(level)$(4).log 2>&1; grep -E '^SIGNOFF ' $(1)/$(level)$(4).log | tail -1;)

# A release run can't record, and its figures are held to runs/signoff.csv,
# which signoff-record writes from whole runs beforehand.
release-signoff:
	$(call whole_runs,$(RELEASE_DIR),$(RELEASE_LEVELS),--release,)

# RECORD_LEVELS='dpc_tile dpc_top dpc_top_eco1' records the earlier releases.
signoff-record:
	$(call whole_runs,$(RELEASE_DIR),$(RECORD_LEVELS),--record,.record)

signoff-v1.2: gds views
	$(call whole_runs,$(RELEASE_DIR)/v1.2,$(SIGNOFF_V1_2),--release,)

signoff-v1.3: gds views eco1-gds
	$(call whole_runs,$(RELEASE_DIR)/v1.3,$(SIGNOFF_V1_3),--release,)

signoff-v1.4.1: vt-gds vt-tile-views
	$(call whole_runs,$(RELEASE_DIR)/v1.4.1,$(SIGNOFF_V1_4_1),--release,)

# The DRC check reads a draw of the die's windows. Each layout is read once
# more in another draw, in a folder of its own.
release-drc:
	@mkdir -p $(RELEASE_DIR)
	$(foreach level,$(RELEASE_DRC_LEVELS),signoff run signoff/$(level).toml --only drc --seed $(RELEASE_DRC_SEED) \
	  -j $(SIGNOFF_JOBS) --out $(RELEASE_DIR)/$(level).drc_seed > $(RELEASE_DIR)/$(level).drc_seed.log 2>&1; \
	  grep -E '^(PASS|FAIL) +drc' $(RELEASE_DIR)/$(level).drc_seed.log | tail -1;)

# Each check's log and exit status stand in $(RELEASE_DIR)/checks.
release-checks:
	@mkdir -p $(RELEASE_DIR)/checks
	@$(foreach check,$(RELEASE_CHECKS),echo "running $(check)"; \
	  $(RELEASE_CHECK_MAKE) $(check) > $(RELEASE_DIR)/checks/$(check).log 2>&1; \
	  echo $$? > $(RELEASE_DIR)/checks/$(check).status;)

# Reads what the runs left, so it can be run again on its own. A run without a
# verdict line or a check without its status fails.
signoff-summary:
	@mkdir -p $(RELEASE_DIR)
	@failed=0; { \
	for level in $(RELEASE_LEVELS); do \
	  verdict=$$(grep -E '^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)' $(RELEASE_DIR)/$$level.log 2>/dev/null | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict in $(RELEASE_DIR)/$$level.log"; \
	  case "$$verdict" in "SIGNOFF PASS $$level"*) ;; *) failed=$$((failed + 1));; esac; \
	  printf '%-26s %s\n' "signoff $$level" "$$verdict"; \
	done; \
	for level in $(RELEASE_DRC_LEVELS); do \
	  result=$$(grep -E '^(PASS|FAIL|N/A) +drc' $(RELEASE_DIR)/$$level.drc_seed.log 2>/dev/null | tail -1); \
	  [ -n "$$result" ] || result="no drc line in $(RELEASE_DIR)/$$level.drc_seed.log"; \
	  case "$$result" in PASS*) ;; *) failed=$$((failed + 1));; esac; \
	  printf '%-26s %s\n' "drc seed $(RELEASE_DRC_SEED) $$level" "$$result"; \
	done; \
	for check in $(RELEASE_CHECKS); do \
	  status=$$(cat $(RELEASE_DIR)/checks/$$check.status 2>/dev/null); \
	  case "$$status" in 0) result=pass;; "") result="FAIL, not run"; failed=$$((failed + 1));; \
	    *) result="FAIL, exit $$status, see $(RELEASE_DIR)/checks/$$check.log"; failed=$$((failed + 1));; esac; \
	  printf '%-26s %s\n' "$$check" "$$result"; \
	done; \
	total=$$(( $(words $(RELEASE_LEVELS)) + $(words $(RELEASE_DRC_LEVELS)) + $(words $(RELEASE_CHECKS)) )); \
	if [ $$failed = 0 ]; then echo "release: pass, $$total of $$total"; \
	else echo "release: FAIL, $$failed of $$total failed"; fi; \
	} > $(RELEASE_SUMMARY); \
	cat $(RELEASE_SUMMARY); \
	[ $$failed = 0 ]
