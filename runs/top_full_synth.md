# First synthesis of the whole image with the engines

`make synth` on the working tree of that moment (commit 4696d44 and every
area's uncommitted units, the fit engines included), then nextpnr's packer
on its netlist:

    make synth
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --pack-only \
      --json build/flow/trkfit.json --lpf constr/trkfit.lpf -l pack_full.log
    flow/check_pnr.py --pack-only --log pack_full.log --clocks flow/clocks.txt

Synthesis passed but took 2,344 s on one core (4.1 GB peak), mostly in
`memory_libmap` (1,122 s) and `abc9` (541 s):

    End of script. Logfile hash: d3bab9b434, time: 2344.50s, user: 1904.87s, system: 63.95s, MEM: 4123.92 MB peak

The image does not fit. nextpnr's packer does not stop on that, so the
pack check now compares every resource with the device and fails:

    utilisation MULT18X18D        170 /    156
    utilisation TRELLIS_COMB   233030 /  83640
    ERROR: MULT18X18D: 170 used, the device has 156
    ERROR: TRELLIS_COMB: 233030 used, the device has 83640

| cell | synthesized | plan (requirements' estimate) | device |
|---|---|---|---|
| LUT4 | 156,113 | | |
| CCU2C | 19,398 (38,796 LUT4) | | |
| TRELLIS_DPR16X4 | 5,023 | | |
| LUT4 in slices (packer) | 233,030 | 47,900 | 83,640 |
| TRELLIS_FF | 54,659 | | 83,640 |
| DP16KD | 157 | 152 | 208 |
| MULT18X18D | 170 | 96 | 156 |

All five edge clocks were promoted as the clock plan says. The engines were
still being written, so the figures say that the engine as it stood was
about five times its estimate, not what it will be.

## Failed or unchecked

* Synthesis of the whole image takes about 39 minutes, twice the CI budget
  of twenty minutes for all of `make test`. CI cannot run `make synth` and
  `make pack-check` of the whole image within its budget as things stand.
* No place and route was possible, because the design does not fit.
