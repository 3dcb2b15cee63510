# Top level: bump feed points for the drop analysis

.PHONY: top-bumps

# Feed points over every bump pad on the M9 straps, for [power] sources in
# signoff/jitter_canceller.toml
top-bumps:
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=build/jitter_canceller/bumps.toml \
	  openroad -exit -no_init -no_splash flow/scripts/top_bumps.tcl
