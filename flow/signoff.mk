# ===========================================================================
# signoff.mk : shipped levels rebuilt, signed off and checked
# ===========================================================================

# make signoff builds and signs off the levels of the release: the tile,
# the spare-cell base, ECO 2 on the base, and the 1.50 GHz grade's tile and
# top. The release 1.1 top and ECO 1 are built to their repaired DEFs,
# which the base and the grade are held to, and are signed off by make
# signoff-release-tops.
SIGNOFF_RUNS    := $(BUILD)/signoff
SIGNOFF_SHIPPED := trf_tile trf_top_spare trf_top_eco2 trf_tile_1500 trf_top_1500

# Each run writes its main figures to runs/signoff.csv, whose record check
# holds the next run to them, so the file is committed after a run that
# moved them. Runs side by side may record together: the command locks
# the file while it writes its rows.
SIGNOFF_RECORD ?= --record

# ---------------------------------------------------------------------------
# Cores, jobs and locks
# ---------------------------------------------------------------------------
# The tile is signed off alone beside the builds. Then the base, ECO 2 and
# the grade's tile run side by side, and the grade's top follows the base,
# so that no more than two top runs share the machine's memory.
SO_SIDE_CORES ?= 5
SIGNOFF_JOBS  ?= 6

# One make of the flow at a time: the stage stamps are rewritten through
# a fixed temporary name, and the base and the grade both remake the
# release top's placement, so two makes at once can break each other's
# stamps. Only the sign-off runs go side by side.
SIGNOFF_FLOW_LOCK := $(BUILD)/.signoff_flow.lock
SIGNOFF_FLOW       = mkdir -p $(BUILD) && flock $(SIGNOFF_FLOW_LOCK)

# A faults check plants a copy of the project for each fault at once.
# Runs with faults take this lock, so that no two of them overlap.
SIGNOFF_FAULTS_LOCK := $(BUILD)/.signoff_faults.lock

# ---------------------------------------------------------------------------
# Disk
# ---------------------------------------------------------------------------
# Peak that a whole make signoff adds to an empty build folder, and the
# planted copies of ECO 2's faults check. The built levels and the own
# checks come to about 9.5 GB, a whole tile run to 1.6 GB and a whole top
# run to 4.3 GB at their peaks, and ECO 2's faults add 2 GB to its run and
# 2.1 GB of copies. The peak, about 20 GB and the copies, comes while the
# base and ECO 2 run side by side. build/signoff_disk.txt gives the
# measured peak of each make signoff.
SIGNOFF_DISK_GB    ?= 26
SIGNOFF_COPIES_GB  ?= 3
SIGNOFF_DISK       := $(BUILD)/signoff_disk.txt
SIGNOFF_DISK_FAULT := $(BUILD)/signoff_disk_fault.txt
SIGNOFF_REUSED      = $(wildcard $(addprefix $(BUILD)/,trf_tile trf_tile_1500 trf_top trf_top_1500 trf_top_spare \
                        trf_top_eco1 trf_top_eco2) $(addprefix $(SIGNOFF_RUNS)/,$(SIGNOFF_SHIPPED)))

# A finished run keeps its report.json, which the levels check of the
# level above reads, and its logs, scripts and reports. Its simulator
# builds (obj folders) and files over 1 MB are deleted, and the run's
# output stays in $(SIGNOFF_RUNS)/NAME.log.
SIGNOFF_KEEP_KB := 1024

# $(call signoff_prune,FOLDER): the large scratch of a finished run
define signoff_prune
	@before=$$(du -sb $(1) | cut -f1); \
	  find $(1) -type d -name obj -prune -exec rm -rf {} +; \
	  find $(1) -type f -size +$(SIGNOFF_KEEP_KB)k ! -name report.json -delete; \
	  echo "$$before $$(du -sb $(1) | cut -f1)" \
	    | awk '{ printf "scratch of $(1): %.2f GB deleted, %.3f GB kept\n", ($$1 - $$2) / 1e9, $$2 / 1e9 }'
endef

# $(call signoff_run,NAME,CORES,LOCK): a recorded run, its output in a log
# and its large scratch deleted after it
define signoff_run
	@mkdir -p $(SIGNOFF_RUNS)
	@echo "signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_RECORD): output in $(SIGNOFF_RUNS)/$(1).log"
	@$(3) $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_RECORD) > $(SIGNOFF_RUNS)/$(1).log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then tail -1 $(SIGNOFF_RUNS)/$(1).log; \
	  else tail -40 $(SIGNOFF_RUNS)/$(1).log; fi; exit $$status
	$(call signoff_prune,$(SIGNOFF_RUNS)/$(1))
endef

# The routed timing writes its extraction and reads it back in the same
# session, and nothing reads it later.
signoff_drop_timing_spef = rm -f $(BUILD)/$(1)/timing/*/trf_top.spef

# The levels go on past a failing one where they do not depend on it, and
# the disk figures and the verdict of each run are printed at the end.
.PHONY: signoff signoff-shipped signoff-disk-need signoff-disk-need-fault
signoff: signoff-disk-need
	@rm -f $(addprefix $(SIGNOFF_RUNS)/,$(addsuffix .log,$(SIGNOFF_SHIPPED)))
	@python3 flow/checks/disk_peak.py --build $(BUILD) --out $(SIGNOFF_DISK) --while $$PPID > /dev/null 2>&1 & \
	  echo $$! > $(SIGNOFF_DISK).pid
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-shipped; status=$$?; \
	  if [ -f $(SIGNOFF_DISK).pid ]; then sampler=$$(cat $(SIGNOFF_DISK).pid); kill $$sampler; \
	    while kill -0 $$sampler 2> /dev/null; do sleep 1; done; rm -f $(SIGNOFF_DISK).pid; cat $(SIGNOFF_DISK); fi; \
	  for name in $(SIGNOFF_SHIPPED); do if [ -f $(SIGNOFF_RUNS)/$$name.log ]; then tail -1 $(SIGNOFF_RUNS)/$$name.log; \
	    else echo "$$name: not signed off in this run"; fi; done; exit $$status

signoff-shipped: signoff-checks-tile signoff-checks-spare signoff-checks-eco2 signoff-checks-1500

signoff-disk-need:
	@mkdir -p $(BUILD)
	python3 flow/checks/disk_need.py --build $(BUILD) --need-gb $(SIGNOFF_DISK_GB) \
	  --copies-gb $(SIGNOFF_COPIES_GB) --reused $(SIGNOFF_REUSED)

# A need of 100 TB must stop the run
signoff-disk-need-fault:
	@mkdir -p $(BUILD)
	@if python3 flow/checks/disk_need.py --build $(BUILD) --need-gb 100000 --copies-gb $(SIGNOFF_COPIES_GB) \
	  > $(SIGNOFF_DISK_FAULT); then cat $(SIGNOFF_DISK_FAULT); \
	  echo "disk_need passed a need above the free space"; exit 1; fi
	@cat $(SIGNOFF_DISK_FAULT)
	@grep -q "needs 10000[0-9.]* GB.*: FAIL$$" $(SIGNOFF_DISK_FAULT)
	@grep -q "^disk_need: not enough free disk" $(SIGNOFF_DISK_FAULT)

# ---------------------------------------------------------------------------
# Builds, one after the other
# ---------------------------------------------------------------------------
.PHONY: signoff-build-tile signoff-build-tile-1500 signoff-build-frozen signoff-build-spare \
        signoff-build-eco2 signoff-build-top-1500
signoff-build-tile:
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= gds-tile views-tile timing-tile

signoff-build-tile-1500: signoff-build-tile
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= gds-tile views-tile timing-tile

# The release top and ECO 1 through their repaired DEFs, the frozen start
# of the base and the grade
signoff-build-frozen: signoff-build-tile-1500
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= eco-top eco1

signoff-build-spare: signoff-build-frozen
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT=spare gds-top views-top timing-top
	$(call signoff_drop_timing_spef,trf_top_spare)

# ECO 2 starts from the base's final layout, and its sign-off reads the
# synthesis of its patched copy too
signoff-build-eco2: signoff-build-spare
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= synth-eco2 gds-eco2 views-eco2 timing-eco2
	$(call signoff_drop_timing_spef,trf_top_eco2)

signoff-build-top-1500: signoff-build-eco2
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= gds-top views-top timing-top
	$(call signoff_drop_timing_spef,trf_top_1500)

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------
# The base and ECO 2 read the tile's report, and the grade's top the grade
# tile's.
.PHONY: signoff-tile signoff-spare signoff-eco2 signoff-tile-1500 signoff-top-1500
signoff-tile: signoff-build-tile
	$(call signoff_run,trf_tile,$(SO_CORES))

signoff-tile-1500: signoff-tile signoff-build-tile-1500
	$(call signoff_run,trf_tile_1500,$(SO_SIDE_CORES))

signoff-spare: signoff-tile signoff-build-frozen signoff-build-spare
	$(call signoff_run,trf_top_spare,$(SO_SIDE_CORES))

signoff-eco2: signoff-tile signoff-build-eco2
	$(call signoff_run,trf_top_eco2,$(SO_SIDE_CORES),flock $(SIGNOFF_FAULTS_LOCK))

signoff-top-1500: signoff-tile-1500 signoff-spare signoff-build-top-1500
	$(call signoff_run,trf_top_1500,$(SO_CORES))

# ---------------------------------------------------------------------------
# The project's own checks of each level
# ---------------------------------------------------------------------------
# The checks take the flow's lock after the last build, so that no check
# holds up a level that is still to be built and signed off.
#
# The tile: the four-state reset check, scan shift, routed results and the
# equivalence proof
.PHONY: signoff-checks-tile signoff-checks-spare signoff-checks-eco2 signoff-checks-1500 supply-pins-eco2
signoff-checks-tile: signoff-tile signoff-build-top-1500
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= xcheck scan-tile route-check-tile equiv-tile

# The base, as the release top was checked: scan shift, routed results,
# flat timing, accumulator group, clock report and SLVT share, the
# equivalence proof against ECO 1's patched RTL, the views read back, the
# bench of that RTL with the lane monitor, and the supply pins and top
# straps against the ECO 1 top
signoff-checks-spare: signoff-spare signoff-build-top-1500
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT=spare scan-top route-check-top levels \
	  equiv-top views-check bench supply-pins supply-pins-fault

# ECO 2: the checks of the patched top and its metal-only change, the
# bench of its copy, and its supply pins and straps against the ECO 1 top
signoff-checks-eco2: signoff-eco2 signoff-build-top-1500
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= checks-eco2 bench-eco2 supply-pins-eco2

supply-pins-eco2:
	$(MAKE) --no-print-directory GRADE= VARIANT= supply-pins SUPPLY=$(BUILD)/supply_eco2 \
	  SUPPLY_TOP_FINAL=$(BUILD)/trf_top_eco2/eco/trf_top.def

# The grade: scan shift at both levels, routed results, flat timing with
# the accumulator group in every tile, the clock report, the SLVT share,
# both equivalence proofs, the views read back, the lane monitor's
# back-to-back merges in every lane of the bench at 666 ps, and the supply
# pins and top straps against the released levels, which the sign-off
# command's frozen check leaves out
signoff-checks-1500: signoff-top-1500
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= scan-tile scan-top route-check-tile \
	  route-check-top levels equiv-tile equiv-top views-check bench supply-pins supply-pins-fault

# ---------------------------------------------------------------------------
# Release 1.1 top and ECO 1
# ---------------------------------------------------------------------------
# Built and signed off as in release 1.3, after the tile: the release top,
# then ECO 1, which starts from the release top's repaired database, and
# the checks of both.
.PHONY: signoff-release-tops signoff-top signoff-eco1 signoff-checks-release-tops
signoff-release-tops: signoff-checks-release-tops

signoff-top: signoff-tile
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= gds-top views-top timing-top
	$(call signoff_run,trf_top,$(SO_CORES))

signoff-eco1: signoff-top
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= gds-eco1 views-eco1 timing-eco1
	$(call signoff_run,trf_top_eco1,$(SO_CORES),flock $(SIGNOFF_FAULTS_LOCK))

signoff-checks-release-tops: signoff-eco1
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= scan-top route-check-top levels equiv-top \
	  views-check checks-eco1

# ---------------------------------------------------------------------------
# Release bars
# ---------------------------------------------------------------------------
# The shipped levels of this build judged at the release bars, one after
# the other, each in a folder of its own. Every run goes ahead whatever the
# one before it gave, and the verdicts are listed at the end.
SIGNOFF_RELEASE         := $(BUILD)/signoff_release
SIGNOFF_RELEASE_DISK_GB ?= 10

.PHONY: signoff-release
signoff-release:
	@mkdir -p $(SIGNOFF_RELEASE)
	python3 flow/checks/disk_need.py --build $(BUILD) --need-gb $(SIGNOFF_RELEASE_DISK_GB) \
	  --copies-gb $(SIGNOFF_COPIES_GB) --reused $(wildcard $(addprefix $(SIGNOFF_RELEASE)/,$(SIGNOFF_SHIPPED)))
	@failed=0; for name in $(SIGNOFF_SHIPPED); do \
	  echo "signoff run signoff/$$name.toml --release: output in $(SIGNOFF_RELEASE)/$$name.log"; \
	  flock $(SIGNOFF_FAULTS_LOCK) $(SIGNOFF) run signoff/$$name.toml --release -j $(SO_CORES) \
	    --out $(SIGNOFF_RELEASE)/$$name > $(SIGNOFF_RELEASE)/$$name.log 2>&1 || failed=1; \
	  find $(SIGNOFF_RELEASE)/$$name -type d -name obj -prune -exec rm -rf {} +; \
	  find $(SIGNOFF_RELEASE)/$$name -type f -size +$(SIGNOFF_KEEP_KB)k ! -name report.json -delete; \
	done; \
	for name in $(SIGNOFF_SHIPPED); do tail -1 $(SIGNOFF_RELEASE)/$$name.log; done; exit $$failed
