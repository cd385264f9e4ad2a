# ----------------------------------------------------------------------------
# checks.mk  Stand-in checks for the fault case of the listed misses
# ----------------------------------------------------------------------------

missing:
	@echo "latency 14 cycles, over the 10-cycle target"
	@false

passing:
	@echo "latency 9 cycles"

failing:
	@echo "latency 12 cycles, over the 10-cycle target"
	@false
