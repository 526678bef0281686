# Cell models against Yosys: small memories go through synth_ecp5, and each
# netlist runs on the DP16KD model beside its RTL, with every read compared

TB_DP16KD := $(TB_BUILD)/prims_dp16kd
TB_DP16KD_SHAPES := sdp36 sdp36_reset sdp18 tdp18 tdp9 tdp1 tdp18_modes
TB_DP16KD_NETLISTS := $(foreach shape,$(TB_DP16KD_SHAPES),$(TB_DP16KD)/shape_$(shape).v)
TB_DP16KD_SRCS := tb/common/tb_pkg.sv tb/prims/dp16kd_shapes.sv $(TB_DP16KD_NETLISTS) tb/prims/tb_dp16kd.sv

# Port width that each shape must reach on both ports of its cells
TB_DP16KD_WIDTH_sdp36 := 36
TB_DP16KD_WIDTH_sdp36_reset := 36
TB_DP16KD_WIDTH_sdp18 := 18
TB_DP16KD_WIDTH_tdp18 := 18
TB_DP16KD_WIDTH_tdp9 := 9
TB_DP16KD_WIDTH_tdp1 := 1
TB_DP16KD_WIDTH_tdp18_modes := 18

.PHONY: tb-prims-dp16kd

# The netlist's logic cells become plain logic as in the gate-level bench,
# and the DP16KD cells stay for the model. A shape that Yosys maps onto
# another width fails here, so the comparison never passes on the wrong mode.
$(TB_DP16KD)/shape_%.v: tb/prims/dp16kd_shapes.sv $(TB_GATE_MAP)
	@mkdir -p $(TB_DP16KD)
	TMPDIR=/tmp yosys -q -l $(TB_DP16KD)/shape_$*.log -p "read_slang --unroll-limit=20000 --top shape_$* $<; \
	  synth_ecp5 -top shape_$*; techmap -autoproc -map $(TB_GATE_MAP); opt_clean -purge; \
	  rename shape_$* shape_$*_gate; write_verilog -noattr $@.tmp" > /dev/null
	@widths=$$(grep -oE "DATA_WIDTH_[AB]\(32'd[0-9]+\)" $@.tmp | sort -u | tr '\n' ' '); \
	  expected="DATA_WIDTH_A(32'd$(TB_DP16KD_WIDTH_$*)) DATA_WIDTH_B(32'd$(TB_DP16KD_WIDTH_$*)) "; \
	  if [ "$$widths" != "$$expected" ]; then echo "shape_$*: cells with $$widths, expected $$expected"; exit 1; fi
	mv $@.tmp $@

# Each simulator is built in a folder of its own beside the others, never
# inside another one's, because Verilator's makefile also searches the
# parent folder and would link a neighbour's model into a fault bench.
$(eval $(call tb_bench,prims_dp16kd/main,tb_dp16kd,sim/prims/DP16KD.sv $(TB_DP16KD_SRCS),))

# Planted faults, each in a copy of the model: the halves of a 36-bit read
# swapped, a 1-bit port counting the parity bits, and a write that stores
# its whole word back, which loses a write by the other port to another
# field of that word
TB_DP16KD_FAULTS := halves parity word
TB_DP16KD_EDIT_halves := s/latch_b <= {mem\[{ad_b\[13:5\], 1'b1}\], mem\[{ad_b\[13:5\], 1'b0}\]}/latch_b <= {mem[{ad_b[13:5], 1'b0}], mem[{ad_b[13:5], 1'b1}]}/
TB_DP16KD_EDIT_parity := s/data\[9 \* low\[3\] + low\[2:0\]\]/data[low]/
TB_DP16KD_EDIT_word := s/^\(  task automatic write.*\)$$/\1\n    mem[row] <= merge(width, mem[row], din, addr);\n    return;/

$(TB_DP16KD)/fault-%/DP16KD.sv: sim/prims/DP16KD.sv
	@mkdir -p $(dir $@)
	sed "$(TB_DP16KD_EDIT_$*)" $< > $@
	@if cmp -s $< $@; then echo "fault $*: the edit matched no line of $<"; exit 1; fi

$(foreach fault,$(TB_DP16KD_FAULTS),$(eval $(call tb_bench,prims_dp16kd/fault-$(fault),tb_dp16kd,$(TB_DP16KD)/fault-$(fault)/DP16KD.sv $(TB_DP16KD_SRCS),)))

tb-prims-dp16kd: $(TB_DP16KD)/main/sim $(foreach fault,$(TB_DP16KD_FAULTS),$(TB_DP16KD)/fault-$(fault)/sim)
	$(TB_RUN) 300 $(TB_DP16KD)/main/run.log $(TB_DP16KD)/main/sim +seed=1 +cycles=200000
	$(TB_RUN) 300 $(TB_DP16KD)/main/run-seed2.log $(TB_DP16KD)/main/sim +seed=2 +cycles=200000
	for fault in $(TB_DP16KD_FAULTS); do \
	  $(TB_RUN) --expect-fail 300 $(TB_DP16KD)/fault-$$fault/run.log $(TB_DP16KD)/fault-$$fault/sim +seed=1 +cycles=200000 || exit 1; \
	done

TEST_TARGETS += tb-prims-dp16kd
