# Release 2.1: the regenerated bench cases against release 2.0's

.PHONY: status_compare

# The workload may gain register accesses only, so that its throughput window stays
status_compare: status_sources ## release 2.0's cases kept in the regenerated ones, reads changed at ID and STATUS only
	python3 scripts/compare_cases.py --same-traffic workload tests/cases $(STATUS_SRC)/tests/cases
