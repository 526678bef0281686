# Edge clocks and dividers on nextpnr 0.11.1

We placed and routed a small test design with the image's pins before the
link units existed: four link captures (ECLKSYNCB, CLKDIVF, four DELAYF and
IDDRX2F each) on the planned PCLK and data pins, and five ODDRX2F on bank 2
fed from a PLL through an ECLKSYNCB. The design and its constraints were
scratch files under `build/top/exp` on top of commit 4696d44; they are not
committed.

    yosys -p "synth_ecp5 -top top; sort; write_json exp2.json" exp2.v
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json exp2.json \
      --lpf exp1.lpf --placer static --report exp2_rep.json --textcfg exp2.config

## What nextpnr refused

Without a bridge both left links were promoted to edge clock 0 and packing
stopped:

    Info: Promoted 'lk[0].r.eclk' to bank 6 ECLK0.
    Info: Promoted 'lk[1].r.eclk' to bank 7 ECLK0.
    ERROR: failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI

nextpnr's packer hands out the first free edge-clock index of a bank and
puts each CLKDIVF on the divider with the same index, without checking that
the divider is free. A divider of index i is reached only from edge clock
i of the two banks on its side. The only other input to the choice is an
ECLKBRIDGECS, which forces index 1 on the left and index 0 on the right.

With the PLL forced to the LL corner (`BEL` attribute), routing stopped:

    ERROR: Unable to route edge clock source 'clkop' to pin 'tes.ECLKI' using dedicated routing.

`LOCATE COMP` on the PLL was ignored, and without a `BEL` the PLL went to
the corner nearest the reference pin (UR here).

## Fix

Link 1's clock goes through the left bridge. Link 3 is alone in bank 3 and
always gets edge clock 0, so link 2 has to take edge clock 1 of bank 2 and
CLKDIV_R1, and the output link edge clock 0 of bank 2. PLL 2 is fixed to the
UR corner. With these, the test design packed, placed and routed:

    Info: Promoted 'teclk' to bank 2 ECLK0.
    Info: Promoted 'lk[0].r.eclk' to bank 6 ECLK0.
    Info: Promoted 'lk[1].r.eclk' to bank 7 ECLK1.
    Info: Promoted 'lk[2].r.eclk' to bank 2 ECLK1.
    Info: Promoted 'lk[3].r.eclk' to bank 3 ECLK0.

| cell | before | after |
|---|---|---|
| link 0 divider | CLKDIV_L0 | CLKDIV_L0 |
| link 1 divider | CLKDIV_L0 (refused) | CLKDIV_L1 through the left bridge |
| link 2 divider | CLKDIV_R0 (plan) | CLKDIV_R1 |
| link 3 divider | CLKDIV_R1 (plan) | CLKDIV_R0 |
| output link edge clock | bank 2 ECLK1 (plan) | bank 2 ECLK0 |
| PLL 2 | LL (refused) | UR |

## Not settled

The right-hand assignment holds only while the packer meets the output
link's serializers before link 2's capture cells, which depends on the
netlist's cell order. The synthesis script sorts the netlist by name and
`flow/check_pnr.py` fails a run whose edge clocks differ from the table,
but nothing forces the order. The edge-clock timing itself (the output
link's hand-off from tx_sclk to tx_eclk) is not checked by nextpnr.
