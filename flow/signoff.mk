# ===========================================================================
# signoff.mk : every level rebuilt, signed off and checked
# ===========================================================================

# The tile is signed off ahead of the top, because the top's run reads the
# tile's verdict on the same GDS and RTL. The runs go one after the other,
# since a whole run takes most of the machine.
.PHONY: signoff signoff-tile signoff-top signoff-checks
signoff: signoff-checks

signoff-tile: gds-tile views-tile timing-tile
	signoff run signoff/trf_tile.toml

signoff-top: signoff-tile gds-top views-top timing-top
	signoff run signoff/trf_top.toml

# The project's own checks of what the command does not measure: the
# four-state reset check, scan shift at both levels, routed results,
# flat timing, clock arrivals, the SLVT share and both equivalence proofs
signoff-checks: signoff-top
	$(MAKE) xcheck scan-tile scan-top route-check-tile route-check-top levels equiv-tile equiv-top
