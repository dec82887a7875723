# =============================================================================
# activity.mk : switching activity of a bench run, from poppy
# =============================================================================

# The bench runs two-state from the seed's random start, as in make sim,
# and poppy writes the toggle count and high time of every net below SCOPE
# as SAIF. FROM starts the count and TO ends the run, both in ticks of the
# bench's 1 ps precision; a run without TO ends at the bench's $finish.
# $(call sim_activity,SAIF,SCOPE,FROM,TO,FILES AND PLUSARGS)
sim_activity   = $(POPPY) sim --top $(BENCH_TOP) --seed $(SIM_SEED) \
                 --two-state=random:$(SIM_SEED) --two-state-module atlas_binner -nospecify \
                 --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
                 --activity $(1) --activity-scope $(2) $(if $(3),--activity-from $(3)) $(if $(4),-timeout $(4)) $(5)
