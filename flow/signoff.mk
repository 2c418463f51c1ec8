# ===========================================================================
# signoff.mk : every level rebuilt, signed off and checked
# ===========================================================================

# The tile is signed off ahead of the top, because the top's run reads the
# tile's verdict on the same GDS and RTL. The runs go one after the other,
# since a whole run takes most of the machine.
.PHONY: signoff signoff-tile signoff-top signoff-eco1 signoff-checks \
        signoff-tile-1500 signoff-top-1500 signoff-checks-1500
signoff: signoff-checks signoff-checks-1500

# Each run writes its main figures to runs/signoff.csv, whose record check
# holds the next run to them, so the file is committed after a run that
# moved them.
SIGNOFF_RECORD ?= --record

signoff-tile: gds-tile views-tile timing-tile
	$(SIGNOFF) run signoff/trf_tile.toml -j $(SO_CORES) $(SIGNOFF_RECORD)

signoff-top: signoff-tile gds-top views-top timing-top
	$(SIGNOFF) run signoff/trf_top.toml -j $(SO_CORES) $(SIGNOFF_RECORD)

# ECO 1 is signed off after the release top, whose routed database it
# starts from
signoff-eco1: signoff-top gds-eco1 views-eco1 timing-eco1
	$(SIGNOFF) run signoff/trf_top_eco1.toml -j $(SO_CORES) $(SIGNOFF_RECORD)

# The 1.50 GHz grade is built and signed off after the release, whose
# routed tile and ECO 1 top its frozen tables compare it with. Its top's
# sign-off reads the grade tile's report.
signoff-tile-1500: signoff-eco1
	$(MAKE) GRADE=1500 gds-tile views-tile timing-tile
	$(SIGNOFF) run signoff/trf_tile_1500.toml -j $(SO_CORES) $(SIGNOFF_RECORD)

signoff-top-1500: signoff-tile-1500
	$(MAKE) GRADE=1500 gds-top views-top timing-top
	$(SIGNOFF) run signoff/trf_top_1500.toml -j $(SO_CORES) $(SIGNOFF_RECORD)

# The project's own checks of what the command does not measure: the
# four-state reset check, scan shift at both levels, routed results,
# flat timing, clock arrivals, the SLVT share, both equivalence proofs and
# the read-back of the top's hand-off views, for the release top and ECO 1
signoff-checks: signoff-top-1500
	$(MAKE) xcheck scan-tile scan-top route-check-tile route-check-top levels equiv-tile equiv-top \
	  views-check checks-eco1

# The same checks on the grade: scan shift at both levels, routed results,
# flat timing with the accumulator group in every tile, the clock report,
# the SLVT share, both equivalence proofs, the views read back, the lane
# monitor's back-to-back merges in every lane of the bench at 666 ps, and
# the supply pins and top straps against the released levels, which the
# sign-off command's frozen check leaves out
signoff-checks-1500: signoff-checks
	$(MAKE) GRADE=1500 scan-tile scan-top route-check-tile route-check-top levels equiv-tile equiv-top \
	  views-check bench supply-pins supply-pins-fault
