# CLOCK BRANCHES
# The slice RTL elaborated and flattened by yosys, and each listed register
# traced to its clock: the ungated clk port or its own leaf gate. The broken
# run moves out_valid onto the watermark gate's clock in a copy of the RTL,
# which no bench can tell apart, and passes only if the check fails on it.
CLOCK_BRANCHES := build/clock_branches
CLOCK_BRANCHES_CELLS := tb/cells/ICGx2_ASAP7_75t_L.v tb/macros/fakeregfile_128x64.v
CLOCK_BRANCHES_CHECK := python3 scripts/clock_branches.py --cells $(CLOCK_BRANCHES_CELLS)
CLOCK_BRANCHES_COPY := $(CLOCK_BRANCHES)/broken
CLOCK_BRANCHES_EDITED := rtl/slice/mrg_slice_out.sv

.PHONY: clock-branches clock-branches-broken

clock-branches:
	$(CLOCK_BRANCHES_CHECK) --out $(CLOCK_BRANCHES)/rtl $(SLICE_RTL)

# Both out_valid loads are dropped from the clk block and one register on
# link_clk takes their place, with the same synchronous reset.
clock-branches-broken:
	rm -rf $(CLOCK_BRANCHES_COPY)
	mkdir -p $(CLOCK_BRANCHES_COPY)
	cp --parents $(SLICE_RTL) $(CLOCK_BRANCHES_COPY)
	sed -i -e '/^ *out_valid <= /d' \
	  -e 's/^endmodule$$/  always_ff @(posedge link_clk) out_valid <= rst_n \& send;\n\nendmodule/' \
	  $(CLOCK_BRANCHES_COPY)/$(CLOCK_BRANCHES_EDITED)
	@removed=$$(diff $(CLOCK_BRANCHES_EDITED) $(CLOCK_BRANCHES_COPY)/$(CLOCK_BRANCHES_EDITED) | grep -c '^< ' || true); \
	added=$$(grep -c '^  always_ff @(posedge link_clk) out_valid <= rst_n & send;$$' $(CLOCK_BRANCHES_COPY)/$(CLOCK_BRANCHES_EDITED) || true); \
	if [ "$$removed" != 2 ] || [ "$$added" != 1 ]; then \
	  echo "clock branches broken: CANNOT RUN, the edit of $(CLOCK_BRANCHES_EDITED) removed $$removed lines and added $$added"; \
	  exit 2; \
	fi
	@status=0; \
	$(CLOCK_BRANCHES_CHECK) --out $(CLOCK_BRANCHES_COPY)/check $(addprefix $(CLOCK_BRANCHES_COPY)/,$(SLICE_RTL)) \
	  > $(CLOCK_BRANCHES_COPY)/check.log 2>&1 || status=$$?; \
	cat $(CLOCK_BRANCHES_COPY)/check.log; \
	if [ $$status = 1 ] && [ "$$(grep -c '^FAIL' $(CLOCK_BRANCHES_COPY)/check.log)" = 1 ] \
	    && grep -q '^FAIL  u_out.out_valid .*gate u_link_gate, expected port clk$$' $(CLOCK_BRANCHES_COPY)/check.log; then \
	  echo "clock branches broken: PASS, the check failed on out_valid alone as it must"; \
	else \
	  echo "clock branches broken: FAIL, the check exited $$status and did not fail on out_valid alone"; \
	  exit 1; \
	fi
