# Bad case for scripts/check_floorplan.py: flow settings whose placement density is below the
# routed lane's cell density, so that the routed check's "cell density final" item must miss.
CORE_UTILIZATION ?= 47
PLACE_DENSITY ?= 0.40
