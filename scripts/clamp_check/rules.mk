CLAMP_CHECK_BUILD ?= build/clamp_check
CLAMP_CHECK_NETLIST ?= build/vwr_top/1_synth.v

.PHONY: clamp-check clamp-check-bad

# every south tile output into the A pin of its own clamp cell, and nothing else
clamp-check:
	python3 scripts/clamp_check/clamp_check.py $(CLAMP_CHECK_NETLIST)

# The check must fail on the netlist whose PHY clamp of port 5 is split into an
# inverter and a NOR2 for each bit, and on those 130 outputs alone.
clamp-check-bad:
	@mkdir -p $(CLAMP_CHECK_BUILD)
	python3 scripts/clamp_check/split_clamp.py $(CLAMP_CHECK_NETLIST) $(CLAMP_CHECK_BUILD)/vwr_top_split_clamp.v u_clamp_phy_5
	@log=$(CLAMP_CHECK_BUILD)/check_bad.log; \
	python3 scripts/clamp_check/clamp_check.py $(CLAMP_CHECK_BUILD)/vwr_top_split_clamp.v > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -ne 0 ] && grep -q '^CLAMP CHECK FAIL: 130 problems' $$log \
		&& grep -q '^FAIL u_tile_5 phy: 130 problems' $$log \
		&& ! grep '^FAIL' $$log | grep -qv '^FAIL u_tile_5[. ]phy'; then \
		echo "the clamp check failed on the split clamp of port 5, as it must"; exit 0; \
	fi; \
	echo "the clamp check did not fail on the split clamp of port 5 alone"; exit 1
