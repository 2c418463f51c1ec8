# ===========================================================================
# signoff.mk : shipped levels rebuilt, signed off and checked
# ===========================================================================

# make signoff builds and signs off the levels that ship: the tile and ECO 3
# on the ECO 2 top (the 1.41 GHz part), and the 1.50 GHz grade's tile and
# ECO 3 on the grade's top. The release 1.1 top, ECO 1, the spare-cell base,
# ECO 2 and the grade's top are built on the way, each to its final DEF,
# and are signed off by make signoff-release-tops and make signoff-bases.
SIGNOFF_RUNS    := $(BUILD)/signoff
SIGNOFF_SHIPPED := trf_tile trf_top_eco3 trf_tile_1500 trf_top_1500_eco3

# Each run writes its main figures to runs/signoff.csv, whose record check
# holds the next run to them, so the file is committed after a run that
# moved them. Runs side by side may record together: the command locks
# the file while it writes its rows.
SIGNOFF_RECORD ?= --record

# ---------------------------------------------------------------------------
# Cores, jobs and locks
# ---------------------------------------------------------------------------
# The tile is signed off alone beside the builds, then the grade's tile
# beside them. The two tops run side by side, and no more than two top
# runs share the machine's memory.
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
# planted copies of a faults check. In release 1.4's run the built levels
# and the own checks came to about 9.5 GB, a whole tile run to 1.6 GB and a
# whole top run to 4.3 GB at their peaks, and four faults to 2 GB more in
# their run and 2.1 GB of copies. Each ECO 3 top plants nine faults, one
# top at a time, and the two ECO 3 levels add about 2 GB of builds. The
# peak comes while the two tops run side by side. build/signoff_disk.txt
# gives the measured peak of each make signoff.
SIGNOFF_DISK_GB    ?= 30
SIGNOFF_COPIES_GB  ?= 5
SIGNOFF_DISK       := $(BUILD)/signoff_disk.txt
SIGNOFF_DISK_FAULT := $(BUILD)/signoff_disk_fault.txt
SIGNOFF_REUSED      = $(wildcard $(addprefix $(BUILD)/,trf_tile trf_tile_1500 trf_top trf_top_1500 trf_top_spare \
                        trf_top_eco1 trf_top_eco2 trf_top_eco3 trf_top_1500_eco3) \
                        $(addprefix $(SIGNOFF_RUNS)/,$(SIGNOFF_SHIPPED)))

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

# $(call signoff_run,NAME,CORES,LOCK,AFTER): a recorded run, its output in a
# log, the command AFTER on its output, and its large scratch deleted after
# them
define signoff_run
	@mkdir -p $(SIGNOFF_RUNS)
	@echo "signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_RECORD): output in $(SIGNOFF_RUNS)/$(1).log"
	@$(3) $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_RECORD) > $(SIGNOFF_RUNS)/$(1).log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then tail -1 $(SIGNOFF_RUNS)/$(1).log; \
	  else tail -40 $(SIGNOFF_RUNS)/$(1).log; fi; exit $$status
	$(4)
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

signoff-shipped: signoff-checks-tile signoff-checks-eco3 signoff-checks-1500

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
        signoff-build-eco2 signoff-build-eco3 signoff-build-top-1500 signoff-build-1500-eco3
signoff-build-tile:
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= gds-tile views-tile timing-tile

signoff-build-tile-1500: signoff-build-tile
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= gds-tile views-tile timing-tile

# The release top and ECO 1 through their repaired DEFs, the frozen start
# of the base and the grade
signoff-build-frozen: signoff-build-tile-1500
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= eco-top eco1

signoff-build-spare: signoff-build-frozen
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT=spare eco-top

signoff-build-eco2: signoff-build-spare
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= eco2

# ECO 3 starts from ECO 2's final layout, and its sign-off reads the
# synthesis of its patched copy too
signoff-build-eco3: signoff-build-eco2
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= synth-eco3 gds-eco3 views-eco3 timing-eco3 grt-eco3
	$(call signoff_drop_timing_spef,trf_top_eco3)

signoff-build-top-1500: signoff-build-eco3
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= eco-top

signoff-build-1500-eco3: signoff-build-top-1500
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= synth-eco3 gds-eco3 views-eco3 timing-eco3 grt-eco3
	$(call signoff_drop_timing_spef,trf_top_1500_eco3)

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------
# Each top reads its tile's report. The skew between the clock pins that a
# top tolerates is read on its run's parasitics before they are deleted.
.PHONY: signoff-tile signoff-eco3 signoff-tile-1500 signoff-1500-eco3
signoff-tile: signoff-build-tile
	$(call signoff_run,trf_tile,$(SO_CORES))

signoff-tile-1500: signoff-tile signoff-build-tile-1500
	$(call signoff_run,trf_tile_1500,$(SO_SIDE_CORES))

signoff-eco3: signoff-tile signoff-build-eco3
	$(call signoff_run,trf_top_eco3,$(SO_SIDE_CORES),flock $(SIGNOFF_FAULTS_LOCK),\
	  $(MAKE) --no-print-directory GRADE= VARIANT= clock-skew-eco3)

signoff-1500-eco3: signoff-tile-1500 signoff-build-1500-eco3
	$(call signoff_run,trf_top_1500_eco3,$(SO_SIDE_CORES),flock $(SIGNOFF_FAULTS_LOCK),\
	  $(MAKE) --no-print-directory GRADE=1500 VARIANT= clock-skew-eco3)

# ---------------------------------------------------------------------------
# The project's own checks of each level
# ---------------------------------------------------------------------------
# The checks take the flow's lock after the last build, so that no check
# holds up a level that is still to be built and signed off.
#
# The tile: the four-state reset check, scan shift, routed results and the
# equivalence proof
.PHONY: signoff-checks-tile signoff-checks-eco3 signoff-checks-1500 supply-pins-eco3
signoff-checks-tile: signoff-tile signoff-build-1500-eco3
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= xcheck scan-tile route-check-tile equiv-tile

# Each part's ECO 3 top: the checks of the changed top (model tests, reset
# check, scan, route check, levels, both equivalence steps and a fault,
# views read back, and on the 1.41 GHz part the metal-only check and its
# fault run), the bench of its copy, the clock-skew check's fault run, and
# its supply pins and straps against the ECO 1 top
signoff-checks-eco3: signoff-eco3 signoff-build-1500-eco3
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= checks-eco3 bench-eco3 \
	  clock-skew-eco3-fault supply-pins-eco3

# The grade: scan shift, routed results and equivalence of its tile, then
# its ECO 3 top as above
signoff-checks-1500: signoff-1500-eco3
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= scan-tile route-check-tile equiv-tile \
	  checks-eco3 bench-eco3 clock-skew-eco3-fault supply-pins-eco3

supply-pins-eco3:
	$(MAKE) --no-print-directory GRADE=$(GRADE) VARIANT= supply-pins SUPPLY=$(BUILD)/supply$(GT)_eco3 \
	  SUPPLY_TOP_FINAL=$(BUILD)/trf_top$(GT)_eco3/eco/trf_top.def
	$(MAKE) --no-print-directory GRADE=$(GRADE) VARIANT= supply-pins-fault SUPPLY=$(BUILD)/supply$(GT)_eco3 \
	  SUPPLY_TOP_FINAL=$(BUILD)/trf_top$(GT)_eco3/eco/trf_top.def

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
# Bases of the shipped tops
# ---------------------------------------------------------------------------
# The spare-cell base, ECO 2 on it and the grade's top, as release 1.4
# shipped them, each with its own checks. make signoff builds all three on
# the way to ECO 3 and signs them off only here.
.PHONY: signoff-bases
signoff-bases: signoff-tile signoff-tile-1500 signoff-build-1500-eco3
	$(call signoff_run,trf_top_spare,$(SO_CORES))
	$(call signoff_run,trf_top_eco2,$(SO_CORES),flock $(SIGNOFF_FAULTS_LOCK))
	$(call signoff_run,trf_top_1500,$(SO_CORES))
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT=spare scan-top route-check-top levels \
	  equiv-top views-check
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE= VARIANT= checks-eco2
	$(SIGNOFF_FLOW) $(MAKE) --no-print-directory -j 1 GRADE=1500 VARIANT= scan-top route-check-top levels \
	  equiv-top views-check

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
