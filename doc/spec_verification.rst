Verification plan
=================

The image is checked by Verilator testbenches written from the specification
and the package, not from the RTL. The top-level bench drives every input
link bit by bit at 600 Mb/s on its LVDS pins, with a forwarded clock that
drifts by a few hundred ppm in its own way on each link, and takes each
symbol time from the model through DPI (``tb/dpi/trkfit_dpi_pkg.sv``). The
model sees the throttle pin whenever it frames, so a throttled source sends
empty frames exactly as the specification's Link frames section says. The
field tables boot from an SPI flash model that holds both table copies of
the flash map. The output link is sampled bit by bit, aligned on commas,
deskewed on /A/, decoded, checked for CRC and framing, and every word goes
back to the model, which compares the records of each event as a set.

Every bench prints ``N passed, N failed`` as its last line and exits non-zero
on a failed check, a time-out or a missing file. ``tb/scripts/run_test.sh``
runs a bench under a time limit and fails it when the closing line is
missing or shows no passed check, so a crash or an empty run never passes.

Bench models
------------

The models in ``tb/common`` are shared by every bench.

=====================  ==================================================================
File                   Content
=====================  ==================================================================
tb_pkg.sv              result tally, 8b/10b encoder, CRC-32, frame sizes
tb_link_source.sv      framer, 8b/10b lanes, drifting forwarded clock, lane skew, clock
                       stop, lane slip, bad CRC, or symbol times from the model
tb_link_sink.sv        bit recovery against the forwarded clock, comma alignment,
                       disparity check, deskew on /A/, frame and CRC check, preamble
                       and frame-period check
tb_spi_flash.sv        READ, FAST_READ, RDSR, WREN, PP, SE and BE, with program or
                       erase below the protected end counted as an error
tb_scoreboard.sv       records compared as a set per event, under a mask
tb_sim_main.cpp        Verilator main that returns the bench's verdict
=====================  ==================================================================

The sink recovers each bit from the lane's own transitions, half a bit away
from where the lane last changed, so it works with an edge-aligned or a
centre-aligned clock and with several bits of skew between lanes. We found
two Verilator behaviours while writing these models, and both are worked
around in the code. An intra-assignment delay (``x <= #d y``) holds the
whole process for ``d``, so delayed lane bits go out from forked processes.
An ``inout`` argument bound to an array element or to a variable of a
generate block is not written back reliably, so the models pass plain
variables.

Tests
-----

========================  ==========================================================  ===================  ============
Target                    What is checked                                             Covers               Status
========================  ==========================================================  ===================  ============
tb-selftest               8b/10b disparity, run length, comma and unique decoding     bench models         passes
                          of every code and code pair, known codes, the CRC-32
                          check value, flash reads and protection, the scoreboard,
                          and a loopback from source to sink with drift, skew,
                          short frames, a throttle, two bad CRCs, a clock stop and
                          a lane slip, centred and edge-aligned
tb-checkers               each planted fault is caught (see below)                    every checker        not run
tb-engine                 every candidate of the committed mixed cases against        acceptance, DR-02,   fails
                          ``fit_dpi_candidate``, twice, with table waits; worst       DR-12
                          interval between accepted candidates at most 180 cycles;
                          table rewrite during reads (bench not written)
tb-buffer                 oldest first, timeouts at the deadline, throttle at 352     DR-10, DR-11         not written
                          and 288, timestamp wrap with a long stall
tb-merger                 short clone, one event in three orders, the three closing   DR-06, DR-07, DR-13  not written
                          rules, window of 512                                        to DR-15
tb-link                   training, throttle pin, full and short frames, two bad      DR-03, DR-09, DR-17  fails
                          CRCs, lock loss on a stopped clock and on a slipped lane
                          within one frame period, relock, reset of each side alone
tb-top                    smoke case: short frames, two bad CRCs, two farm stalls,    acceptance, DR-03,   fails
                          one lock loss and relock, every event against the model,    DR-09, DR-13
                          output link clean, frames at most 4 µs apart
tb-top-cases              back-to-back full frames with long source throttles (no     DR-03, DR-09, DR-10  not run
                          drop), each domain reset alone in mid-traffic, a farm hold
                          of 500 µs (late flags)
tb-top-long               2,000 events at the mixed rates, link 3 stopped for         DR-04, DR-08, DR-11  not run
                          400 µs, maximum latency printed and held to 400 µs
tb-gate-smoke             the smoke case on the synthesized netlist                   sign-off             not run
tb-x4state                no unknown control output after reset, in Icarus            sign-off             not written
tb-coverage               line coverage of the RTL over the benches, target 90%       sign-off             not written
========================  ==========================================================  ===================  ============

Planted faults
~~~~~~~~~~~~~~

``make tb-checkers`` runs each checker once on a bad input and requires it to
fail with a failed check, not a crash. The faults are a changed 8b/10b code,
a wrong CRC, one flipped word in the loopback's expected stream, one
corrupted flash byte, an extra expected record in the scoreboard, one
flipped result bit in the engine bench and one flipped output word on its way
to the model in the top-level bench. All five faults of the self-test were
run and each was caught. The engine and top-level faults have not been run
against a passing bench, because those benches fail today.

Disturbed events
~~~~~~~~~~~~~~~~

The model knows which candidates a bad CRC destroys, but not what a lock
loss or a domain reset does to the events that are open at the time. The
top-level bench therefore excuses an event that differs from the model when
its trailer left between the start of a disturbance and 400 µs after the
disturbance ended, and an event without a trailer only after a fit_clk
reset, which by the specification gives no trailer. Every other event must
match exactly, and the bench prints how many were excused.

Results
-------

The figures below come from runs of the working tree on one core, with the
RTL as it stood during the runs.

=================================  ====================  ===============================================
Run                                Result                Notes
=================================  ====================  ===============================================
make tb-selftest                   34 passed, 0 failed   both clock phases, about 1 s each
build/tb/engine/sim                6 passed, 2 failed    46 of 52 results bit-exact, worst interval
                                                         298 cycles against 180
build/tb/link/sim                  12 passed, 8 failed   the lanes align on commas but never finish
                                                         delay training, so the link never locks
build/tb/top/sim +case=smoke       10 passed, 2 failed   4.6 ms simulated, tables valid and links
                                                         locked, no record left the output link, so
                                                         all 120 events lack a trailer
=================================  ====================  ===============================================

Known misses
------------

* The fit engine differs from the model on three of the 26 case
  candidates, all on link 3. Two keep ten hits where the model keeps eleven,
  and the model flags the third while the engine fits it. The worst accept
  interval is 298 cycles, above the 180-cycle limit of DR-02.
* The link receiver never finishes delay training in its unit bench, with
  the clock centred, edge-aligned or at 0.3 of a bit.
* In the top-level smoke case no record reaches the output link.
* The buffer, merger, table-port and four-state benches and the coverage
  summary are not written, and their targets fail.
* tb-top-cases, tb-top-long, tb-gate-smoke and tb-checkers were not run. The
  gate bench reaches the flash clock by a hierarchical name, which a
  flattened netlist does not keep.

Only ``tb-selftest`` is in ``TEST_TARGETS`` today. Each other target joins CI
when it passes.
