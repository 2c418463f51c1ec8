# ===========================================================================
# signoff.mk : every level rebuilt, signed off and checked
# ===========================================================================

# The tile is signed off ahead of the top, because the top's run reads the
# tile's verdict on the same GDS and RTL. The runs go one after the other,
# since a whole run takes most of the machine.
.PHONY: signoff signoff-tile signoff-top signoff-eco1 signoff-checks
signoff: signoff-checks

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

# The project's own checks of what the command does not measure: the
# four-state reset check, scan shift at both levels, routed results,
# flat timing, clock arrivals, the SLVT share, both equivalence proofs and
# the read-back of the top's hand-off views, for the release top and ECO 1
signoff-checks: signoff-eco1
	$(MAKE) xcheck scan-tile scan-top route-check-tile route-check-top levels equiv-tile equiv-top \
	  views-check checks-eco1
