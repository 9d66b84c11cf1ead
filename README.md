# cxl_rx_wcb: x8 CXL receive front end and write-combining buffer

This block is the receive side of the single x8 CXL port of a memory-semantic
SSD controller, on ASAP7 at a 1.0 GHz core clock. Eight lane partitions
(`rx_lane`, hardened once and placed eight times) take 32-bit PIPE words on
their recovered clocks, find block lock, descramble and cross to `core_clk`
through an elastic buffer and a deskew FIFO. The top (`cxl_rx_wcb`) aligns
the lanes, assembles 68-byte flits, checks CRC-16, decodes slots and runs a
write-combining buffer of 16 lines of 4 KiB in eight 256x256 SRAM banks, with
a 32-entry store buffer in five register files. Stores merge one every two
cycles, reads and other messages pass east with their sector state, and
evicted lines are completed from flash and streamed east.

![Routed lane partition, cell outlines (run record 13)](runs/rx_lane_final.png)

The design is **not signed off**. The lane, rebuilt at 23eaca0 with the
deskew flush, its fix for design-review row D1 and the corrected scan chain
order, passes every sign-off check but one in its recorded run (SIGNOFF
OPEN): sdc stays open on the PIPE input budget, which the locked limits
cannot express. The top of 5997ace, with this RTL and the timing
changes of 09c6ec4, was routed in detail without a marker, but extracted
it reads -164.9 ps of setup at SS, and its ECO, after sizing it to
-53.5 ps, routed every net globally again and fell to -410.4 ps; the ECO
was stopped in its detailed route (run record 14). Every full global route
of the top sends a new set of nets round the band between the bank rows,
so the top's ECO, GDS and sign-off have not run on this RTL. The top's last
recorded sign-off run is of 830a0ae
(RTL of a2a7815, lanes without the flush): 25 checks pass, clocks, drc, lvs,
ir and sdc among them, with setup -130.3 ps at SS on 53 endpoints, hold
-8.3 ps at FF and 19 slew misses of up to 0.482 ns (run record 10).
The open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, both modes | 0 ps | +8.0 ps in the recorded sign-off of db10eaf (+20.5 ps at 23eaca0) | `signoff run --record` (lane, db10eaf), run record 15 |
| Hold, lane, both modes | 0 ps | +6.5 ps in the recorded sign-off of db10eaf; flat timing of the lane of 23eaca0 passes both modes at SS and FF (shift hold +5.0 ps at FF); not rerun at db10eaf | `signoff run --record` (lane, db10eaf), `scripts/flat_timing.sh --level lane` |
| Gate-level runs, lane | every run from random and all-ones starts | 24 of 24 | `signoff run --record` (lane, 23eaca0) |
| core_clk setup, top | 0 ps | -130.3 ps (53 endpoints) in the recorded sign-off of the 830a0ae top (ECO of 08dcac3), final report -121.4 ps; the top of b1d078c reads -29.5 ps after its global-route stage and -85.6 ps routed and extracted, before an ECO (run record 15) | `signoff run --record` (top, 830a0ae), run records 10 and 13 |
| Hold, top | 0 ps | -8.3 ps at FF on 107 endpoints in the recorded sign-off of 830a0ae; -20.2 ps in that of a2a7815 (ECO of 5662633) | `signoff run --record` (top, 830a0ae), run records 09 and 10 |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 42.3 ps and 241.2 ps on the routed lane of 23eaca0; 97.0 ps and 299.7 ps on that of c37b6d9 (skew missed) | `scripts/clock_tree_check.sh --level lane`, run records 11 and 13 |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 96.8 ps and 540.5 ps on the final top of 830a0ae; 126.1 ps and 576.5 ps before the ECO kept the clock nets' global routes (5662633) | `scripts/clock_tree_check.sh`, run records 09 and 10 |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 132.7 ps and 45.5 ps on the routed lane of 23eaca0 | `scripts/gray_skew.sh --level lane` |
| SLVT share | 25% a level | 11.8% (lane, final, 23eaca0), 6.9% (top, final, 830a0ae) | `scripts/slvt_share.tcl`, run records 10 and 13 |
| Static IR drop | 1% lane, 2% top | 0.18% in the lane (23eaca0), the top within its limit (830a0ae) in sign-off | `signoff run --record` (lane 23eaca0, top 830a0ae) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | lane 29 (19 of 20 in control, merged tree of db10eaf); top 25 (db10eaf, `make ci`, and with the bench of 1322485), 24 at fbc3b7b | `signoff run --record` (lane), `signoff --only mutants` (top), in CI |
| Cells, lane | 19,000 (estimate) | 8,036 by sign-off's count at `EB_DEPTH` = 32, 9,055 routed | `signoff run --record` (lane, 23eaca0) |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 59,356 synthesized and 69,647 after global routing at 5997ace; 75,493 final with the ECO of 08dcac3 (830a0ae) | stage summaries, run records 10 and 13 |
| Starting utilization | 58% lane, 52% top | 58.0%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.5% final (23eaca0), top 55.4% final (830a0ae) | `scripts/utilization.tcl` |
| Outline | width 1.2 times height | die 336.64 x 280.53 um (5997ace), lane 93.96 x 31.59 um (23eaca0) | stage summaries |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (53,684 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Top routing: at the old track shares every full global route of the
  top took a new set of nets far outside their pins' box round the band
  between the bank rows, and timing repaired on one set of routes was lost
  on the next (run record 14). With five points more of each layer left to
  the global router and a second repair on the final global routes, the
  top of b1d078c reads -29.5 ps (TNS -93.8 ps) after its global-route
  stage with no net over 50 um outside its box (run record 15). Its
  detailed route ended clean, but took 28 passes and 9,752 s against 14
  and 4,097 s at 5997ace, and extracted it reads -85.6 ps (TNS -3,976.2 ps)
  and hold -14.3 ps, against -164.9 ps and -63.6 ps at 5997ace. An ECO that
  kept the wires of nets whose pins did not change reached -60.0 ps on its
  global routes, but its detailed route counted 1.7 million violations in
  its first pass and was stopped; the ECO again removes every wire. The
  top's ECO, final stage, GDS and sign-off at b1d078c are not done.
- Seven nets that the RTL keeps so that `evict_ready` and `req_ready` meet
  one gate have a driver and no load in the placed top (RSZ-0104):
  synthesis worked their logic out again elsewhere.
- Top timing before this rebuild: the recorded sign-off of the 830a0ae top
  (ECO of 08dcac3) reads setup -130.3 ps at SS on 53 endpoints and hold
  -8.3 ps at FF. Its worst groups were `req_ready` into the owed-credit
  count (kept as nets in 6f09077), `slot_b_sectors` into the read lookup
  (one sector select per set in 572ad9a), `partial_line` into
  `partial_state` and the victim's dirty mask (c962685, 1d9cabc) and
  `evict_ready` into the evict output's clock gates, which the tree clocks
  about 260 ps before the mean from which the port budget counts (enables
  worked out for both values of `evict_ready` in 1752a1f). At placement
  each of these paths gained 35 to 220 ps, and the worst path at the
  clock-tree stage runs from `evict_ready` into the merge pipeline's
  credit count.
- Top slew: 19 pins over the limit, up to 0.482 ns, in the recorded
  sign-off of 830a0ae. The ECO now gives each group of far loads its own
  buffer and splits far loads a second time after hold repair, on
  estimated wires for the nets that it adds; on the routed top of 830a0ae
  this left 61 misses on the ECO's global routes against 84 (run record 13).
- Design-review row D5: a hunt that times out before the lanes are aligned
  raises no link error, and a lane that takes an invalid sync header while
  locked keeps its descrambler out of step until an EIEOS, so recovery
  rests on the remote's retraining. Scratch runs found it; the bench does
  not cover it.
- The D1 rounds of `deskew_fill` pass with and without the D1 fix, since
  the FIFOs drain before the next hunt; only scratch runs that add two
  corrupted sets at the restart of the hunt show the fault and the fix.
- Sign-off's electrical check counts the 272 PIPE and `rx_rst_n` ports,
  wired straight to lane pins, as unbuffered, since it reads each lane as
  its Liberty view. This stands as a `tool:` row in `signoff/pending`, and
  `scripts/port_buffers.tcl` shows each of them meeting a buffer as the
  first cell inside the lane.
- Top flat timing, shift mode: hold misses of up to 79 ps from lane
  registers into the top's receivers. In shift mode each lane clocks its
  core registers from its own `scan_clk` pin, about 170 ps ahead of the
  top's registers behind the core_clk tree. The misses end on D pins, which
  a scan flip-flop does not capture with `scan_en` high, but a capture
  cycle on `scan_clk` would meet them. No mode of the specification covers
  that cycle, and sign-off, which reads the lanes' functional views, does
  not see these paths.
- The top's mutants check catches 25 of 30 (26 needed) at db10eaf, where
  the elastic-buffer reset handshake catches survivor 17; 24 at fbc3b7b, with
  the survivors of 1b18b23. Survivor 6, bit 3 of the request arbiter's
  owed-credit count in its test for zero, acts only at exactly 8 or 24
  owed credits; a probe of the count reads at most 4 in any bench run,
  and a case written to drive it up (`owed_request_credits` in
  `model_cases`) reaches no more than 4. The survivors and what the runs
  measured about each are in `signoff/pending`.
- Repeated resets of the lagging lane, each 100 to 125 cycles after the
  lanes lock again, at 5,600 ppm and 192 bits of skew, step the deskew
  levels up to a full FIFO. With the `DESKEW_PROBE` build, `+test=deskew_fill
  +offset_ppm=5600 +skew_bits=192 +lane_resets=30 +reset_gap=115 +seed=3`
  filled lane 0's FIFO in cycle 8537, and the link recovered through the
  retraining of the next reset, with one alignment error. That was measured
  while `+lane_resets` ran in place of the rounds of `deskew_fill`. The resets
  now run after the rounds, and with the same arguments the probe build
  then fills no FIFO and the run passes. Nothing but gearbox bubbles drains
  the levels between resets, so the ratchet itself remains.
- The elastic buffer's reset request and its cleared write pointer could
  cross to the read side in one core cycle, so that the read side's hold
  rose one cycle after the pointer jumped and the crossing assertion of its
  read side fired (seed 4 at gaps of 100 and 120, seed 6 at 115, seed 1 at
  125 after the rounds). Each side now clears its pointer three edges after
  its request rises, which the plan's Resets section argues for a
  synchronizer that resolves a cycle late. The `deskew_fill` run at 5,600 ppm
  of both levels adds three resets of lane 7 at a gap of 125 cycles, which
  stopped on the assertion before the fix.
- Rounds 5 and 6 of `deskew_fill` cannot show lane 0's framing across the
  flush that ends the hunt. The lost lane's descrambler is reseeded at the
  end of its rx reset, or held while it is out of lock, and lane 6 takes its
  corrupted SKP ordered sets as data, so both stay out of step until the
  retraining EIEOS, whose SDS restarts the framing. With `+seed=2`, `4` or
  `5` the lanes realign at a SKP ordered set before that EIEOS arrives, and
  three IDLE flits fail their CRC, as the specification has it. A probe at
  seed 4 shows every other lane's bytes in those flits as an IDLE flit's,
  with its CRC bytes where lane 0's framing puts them. The rounds now fail
  only on a CRC error after the RETRY_ACK that follows the lost lane.
- The bench reaches a line completed by a store in the cycle before its
  eviction starts in one trial of `model_cases`, found by sweeping the
  store's timing, since the specification gives no exact start cycle for
  any eviction trigger.
- Not done in this pass: hand-off of the top. RTL freeze is not declared.

## Tools

The project needs these tools, installed on the machine:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off. Its port-buffer item of the electrical check reads each lane
  as its Liberty view and cannot see the lanes' own input buffers; that item
  stands in `signoff/pending` as a `tool:` row, and `scripts/port_buffers.tcl`,
  run by `make signoff`, checks it in its place.
- Yosys with `read_slang`, OpenROAD and OpenSTA, with the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.
- Verilator and Icarus Verilog.
- rumur, for `make model` (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, read latency, `signoff --only lock,design,bench,coverage,mutants` on both levels, lane placement, `signoff --early` on both levels, the floorplan check |
| `make all` | both levels from synthesis to GDS, and the lane's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) |
| `make signoff` | `make all`, `signoff run --record` on the lane and then the top, and the project's own checks |
| `make model` | the Murphi models of the WCB protocol |
| `make lint` | Verilator lint of both levels |

`build/` holds every result. A stage reruns when the content of its inputs
changes.

`make ci` passed in 17 minutes at 8 threads in the CI of the landing of
7261867, and in 28 minutes at 4 threads on fbc3b7b in an empty build
folder, most of it in the mutants checks of both levels.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `sim/` | simulation models of the three SRAM types |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `tests/` | the read-latency probe and the floorplan check's fault case |
| `murphi/` | the protocol models |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | the flow library and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | lint, CI and the project's own checks |
| `doc/` | the specification, the plan, the design review and the model checking |
| `runs/` | the run table and run records |
