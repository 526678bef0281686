# Synthesis of the whole image with each repeated unit synthesized once

The flat synthesis of the image took 2,344 s (see the record of the first
full synthesis), 1,122 s of it in `memory_libmap` and 541 s in `abc9`.
`flow/synth.ys` now reads the design with `read_slang --keep-hierarchy`,
points the twelve engine instances at one `fit_engine` module and the six
table ports at one `table_port`, marks those two `keep_hierarchy` and runs
`synth_ecp5` once. It then flattens, removes what the unused engine outputs
drove, and writes one flat netlist as before. The four link receivers are
not merged, because each has its own parameters.

nextpnr 0.11 does read a hierarchical netlist and flattens it on import.
A three-instance test netlist written without flattening packed without
complaint. We flatten in Yosys anyway, so that `opt_clean` removes the logic
behind outputs that the top leaves open (`contexts_busy` of every engine)
and so that cell names and `sort` order stay as they were, which the edge
clock assignment and `flow/check_pnr.py` depend on.

## Time

    make synth      # working tree on top of 5357088, rtl/engine
    End of script. Logfile hash: 7364f16add, time: 290.00s, user: 276.81s, system: 3.65s, MEM: 1374.30 MB peak
    Time spent: 18% 38x opt_clean (63 sec), 15% 3x abc9_exe (53 sec), ...

| run | design | wall time | peak memory |
|---|---|---|---|
| flat `make synth` (first full synthesis record) | engine of that time, 215,001 LUT4 | 2,344 s | 4.1 GB |
| hierarchical `make synth` | engine of 5357088 and its working tree, 265,250 LUT4 | 290 s | 1.4 GB |

The two runs did not synthesize the same engine, so the like-for-like
comparison is the smaller case below.

## Same design, flat and hierarchical

A scratch wrapper with two engines and one table port (`build/top2/exp/pair.sv`,
the engines' outputs all used except `contexts_busy`) was synthesized from a
frozen copy of `rtl/` both ways, with the commands of `flow/synth.ys` for the
hierarchical run.

    yosys -l snap_flat.log snap_flat.ys     # read_slang ...; synth_ecp5 -top pair_top
    yosys -l snap_kh2.log snap_kh2.ys       # the steps of flow/synth.ys

| cell | flat | hierarchical |
|---|---|---|
| LUT4 | 27,315 | 27,376 |
| CCU2C | 3,163 | 3,226 |
| PFUMX | 3,698 | 3,748 |
| L6MUX21 | 918 | 1,092 |
| TRELLIS_DPR16X4 | 964 | 964 |
| TRELLIS_FF | 8,414 | 8,414 |
| DP16KD | 6 | 6 |
| MULT18X18D | 16 | 16 |
| time | 168 s | 85 s |

Registers, RAMs and multipliers are identical. The hierarchical netlist has
61 more LUT4 and 63 more carry cells (0.5% in LUT4 terms). In the flat run
Yosys merges logic that the two engines compute from the same dispatch bus
and settings, and the hierarchical run keeps one copy in each engine. For
twelve engines we expect roughly eleven times that, about 2,000 LUT4, which
the full-size LUT figures must be read with. Merging identical cells after
flattening (`opt_merge -share_all`) went the other way, 1,482 LUT4 and 30
registers fewer than flat, by sharing registers between engines, so we did
not use it.

## What costs memory_libmap

The cost is in the engine's small distributed RAMs, the `fit_field`
instances in `fit_core` (`g_acc`, `g_slot`, `g_hit`, `g_lu`, `g_yz`, the
seed and valid fields), 83 of them in each engine, about 1,000 in the image.
Each is eight words with an asynchronous read whose address comes straight
from the `c2` register. `memory_dff` merges that register into the read
port, and `memory_libmap` has to take it out again for the asynchronous LUT
RAM ("Extracted addr FF from read port 0"). The time for each of these
memories grows with the size of the whole module, while the memories mapped
to flip-flops cost almost nothing, so we take the extraction to be the slow
step. We did not profile Yosys to confirm it. On the flat image every one of
these memories paid for twelve engines.

| module | LUT RAM memories | memory_libmap | per memory |
|---|---|---|---|
| one engine and a table port, kept apart (the pair run above) | 83 | 7.0 s | 0.08 s |
| three engines, flat (`build/top2/exp/multi.sv`, N = 3) | 249 | 54.2 s | 0.22 s |
| three engines, `(* ram_style = "distributed" *)` on `fit_field.mem` | 249 | 52.0 s | 0.21 s |

The attribute does not help. Synthesizing the engine once removes the cost
without touching the RTL. A description that `memory_libmap` never sees
(explicit `TRELLIS_DPR16X4` cells in `fit_field`) would also avoid it, but
that was not tried to the end, because `read_slang` does not know the cell
and the simulation models would need it too.

## Not checked

* The flat and hierarchical netlists of the whole image were not compared,
  because the flat run takes about 40 minutes and the engine changed while
  we worked. Only the two-engine case was.
* No gate-level simulation of the hierarchical netlist was run here.
