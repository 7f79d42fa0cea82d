# SLICE PORT SLACK THROUGH THE VIEWS
PORT_SLACK ?= build/slice_port_slack
PORT_SLACK_TOP_NETLIST ?= $(TOP)/final.v
PORT_SLACK_TOP_SPEF ?= $(TOP)/final.spef
PORT_SLACK_SLOW_VIEW ?= $(SLICE)/mrg_slice_slow.lib
PORT_SLACK_FAST_VIEW ?= $(SLICE)/mrg_slice_fast.lib
PORT_SLACK_FLAT ?= $(FLAT)/slice_ports.tsv

PORT_SLACK_STA := sta -no_init -threads 1 -exit
PORT_SLACK_RESULTS := '^(FAIL|func (SS|FF):|parasitics:|constraints:|u_slice)'
PORT_SLACK_RUNS := slice-port-slack-SS slice-port-slack-FF

$(PORT_SLACK_RUNS): slice-port-slack-%:
	mkdir -p $(PORT_SLACK)
	rm -f $(PORT_SLACK)/ports_$*.tsv
	status=0; \
	TOP_NETLIST=$(PORT_SLACK_TOP_NETLIST) TOP_SPEF=$(PORT_SLACK_TOP_SPEF) MODE=func CORNER=$* \
	  SLICE_LIBERTY=$(if $(filter SS,$*),$(PORT_SLACK_SLOW_VIEW),$(PORT_SLACK_FAST_VIEW)) \
	  OUTPUT=$(PORT_SLACK)/ports_$*.tsv \
	  $(PORT_SLACK_STA) scripts/slice_port_slack.tcl > $(PORT_SLACK)/ports_$*.log 2>&1 || status=$$?; \
	grep -E $(PORT_SLACK_RESULTS) $(PORT_SLACK)/ports_$*.log || true; \
	exit $$status

slice-port-slack:
	$(MAKE) --no-print-directory -j 2 $(PORT_SLACK_RUNS)
	$(MAKE) --no-print-directory slice-port-compare

# The flat table is read as it stands, so that this target never starts a
# flat timing run.
slice-port-compare:
	python3 scripts/slice_port_compare.py --flat $(PORT_SLACK_FLAT) \
	  $(PORT_SLACK)/ports_SS.tsv $(PORT_SLACK)/ports_FF.tsv > $(PORT_SLACK)/compare.new || \
	  { cat $(PORT_SLACK)/compare.new; rm -f $(PORT_SLACK)/compare.new; exit 1; }
	mv $(PORT_SLACK)/compare.new $(PORT_SLACK)/compare.rst
	cat $(PORT_SLACK)/compare.rst

.PHONY: slice-port-slack slice-port-compare $(PORT_SLACK_RUNS)
