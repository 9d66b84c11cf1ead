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

![Routed lane partition, cell outlines (run record 19)](runs/rx_lane_final.png)

The design is **not signed off**. The lane passes every sign-off check
(SIGNOFF PASS at ba4d1e9, RTL of f4b4607, run record 22): its mutants
check counts the lane's own testbench, which the sign-off does not count at
a release. No top of the current RTL has been routed to the end, so its
ECO, final stage, GDS and sign-off have not run. The top's last finished
layout with a recorded sign-off is still that of 830a0ae, an earlier RTL
without the mends of run records 16 to 19, and the top's rows of
`runs/signoff.csv` are the figures of that run. No top has passed sign-off.
In that run 25 checks pass, clocks, drc, lvs, ir and sdc among them, with
setup -130.3 ps at SS on 53 endpoints, hold -8.3 ps at FF and 19 slew
misses of up to 0.482 ns (run record 10).
The open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, both modes | 0 ps | +10.8 ps in the recorded sign-off of the lane of f4b4607 (SIGNOFF PASS at ba4d1e9) | `signoff run --record` (lane, ba4d1e9), run record 22 |
| Hold, lane, both modes | 0 ps | +5.2 ps in the recorded sign-off of the lane of f4b4607; flat timing of that lane passes both modes at SS and FF (hold +5.2 ps at FF) | `signoff run --record` (lane, ba4d1e9), `scripts/flat_timing.sh --level lane`, run record 19 |
| Gate-level runs, lane | every run from random and all-ones starts | 24 of 24 | `signoff run --record` (lane, ba4d1e9) |
| core_clk setup, top | 0 ps | -130.3 ps (53 endpoints) in the recorded sign-off of the 830a0ae top (ECO of 08dcac3); the top of f4b4607 reads +0.1 ps (run record 19) and -6.0 ps (run record 20) after its global-route stage, and -92.7 ps with the south-row blockage of b10ab06, since taken out | `signoff run --record` (top, 830a0ae), run records 10, 19 and 20 |
| Hold, top | 0 ps | -8.3 ps at FF on 107 endpoints in the recorded sign-off of 830a0ae; -20.2 ps in that of a2a7815 (ECO of 5662633) | `signoff run --record` (top, 830a0ae), run records 09 and 10 |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 39.7 ps and 239.3 ps on the routed lane of f4b4607 | `scripts/clock_tree_check.sh --level lane`, run record 19 |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 96.8 ps and 540.5 ps on the final top of 830a0ae; 126.1 ps and 576.5 ps before the ECO kept the clock nets' global routes (5662633) | `scripts/clock_tree_check.sh`, run records 09 and 10 |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 132.8 ps and 43.1 ps on the routed lane of f4b4607 | `scripts/gray_skew.sh --level lane`, run record 19 |
| SLVT share | 25% a level | 11.4% (lane, final stage summary, f4b4607), 6.9% (top, final, 830a0ae) | stage summary, `scripts/slvt_share.tcl`, run records 10 and 19 |
| Static IR drop | 1% lane, 2% top | the lane (f4b4607) and the top (830a0ae) within their limits in sign-off | `signoff run --record` (lane ba4d1e9, top 830a0ae) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | lane 29 of 30 with its own testbench (25 by the top's bench alone, which is what counts at a release), 17 of 20 in control; top 25 of 30 (23443c0 to f4b4607), control draw 19 of 20 (496c9f9 and f4b4607) | `signoff run --record` (lane, ba4d1e9), `signoff --only mutants` (top, daafdc6), in CI |
| Cells, lane | 19,000 (estimate) | 8,246 by sign-off's count at `EB_DEPTH` = 32, 9,247 routed (f4b4607) | `signoff run --record` (lane, ba4d1e9) |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 59,847 synthesized and 71,083 after global routing at f4b4607; 75,493 final with the ECO of 08dcac3 (830a0ae) | stage summaries, run records 10 and 19 |
| Starting utilization | 58% lane, 52% top | 58.0%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.3% final (f4b4607), top 55.4% final (830a0ae) | `scripts/utilization.tcl` |
| Outline | width 1.2 times height | die 337.61 x 281.34 um, lane 94.50 x 31.86 um (f4b4607) | stage summaries |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (53,684 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Top layout of this RTL: every detailed route of the top of f4b4607
  without a placement blockage left its last markers in one spot above the
  gap between banks 5 and 6, where the placer gathers the wide AND-OR
  trees fed by the flit assembler's slot sectors against the banks' top
  edges, and none ended (117 to 266 violations after 15 to 17 passes, run
  records 19 and 21). The floorplan therefore has a soft placement
  blockage over that spot again (a1ec105), with which a route came down
  to 3 violations after 17 passes (run record 20). It costs setup on
  `evict_ready` into the merge stage's credit count, whose logic the
  placer puts far from the east edge: -43.5 ps after placement, -118.6 ps
  after the trees and -47.6 ps after the global-route stage (run record
  22), against -6.5, -41.3 and -6.0 ps without the blockage. Its detailed
  route still had 134 violations after 14 passes, just north-east of the
  blockage where the trees now stand, when run record 22 closed. The top's ECO, final stage, GDS and sign-off have not
  run on this RTL. No script
  or patch of an earlier ECO or metal change lies outside the flow.
- ECO stop on a pin without access point: on a51bbbf the top's ECO
  stopped in its detailed route with DRT-1231 on a pin of a cell that it
  had not changed, and `make signoff` ended there. The same stop now comes
  on the routed lane, with the top's ECO settings and about 2,500 hold
  buffers added (`tests/cases/eco_hold_flood.tcl`). A second
  `detailed_route` in the same session did not recover from it: it stopped
  again, and then ended with 606 markers that no pass removed. The ECO
  therefore writes its globally routed database before its detailed route
  and, after a stop, routes it again in a session of its own
  (`flow/lib/eco_route.tcl`) with the wires of the named cells' nets
  removed, up to ten times (run record 21). `make eco-pin-access` runs the
  lane case; results are in the Use section. This retry has not yet run on
  the top itself, whose ECO has not run on this RTL.
- Time from the top's global-route stage to its sign-off: the detailed
  route takes three to more than four hours at 8 threads, the ECO about 70
  minutes and the top's sign-off about 74, so the chain does not fit into
  one working session. The top's route stage now saves its wires after its
  first three passes and goes on from them after a stop (run record 22).
  It has not yet run on the top.
- The lane's mutants check catches 29 of 30 with the lane's own testbench
  (`tb/rx_lane_tb.sv`), an extra bench of its sign-off configuration. The
  sign-off does not count an extra bench at a release, and the top's bench
  alone catches 25 of 30 (26 needed), since all eight lanes carry each
  mutant and the top reads the lanes' ordered-set marks only to compare
  them. The lane bench alone catches 23. The survivor, the scan clock
  inverted in the `rx_clk` mux, acts only in a capture cycle of scan mode,
  where it moves the cycle in which a word crosses the elastic buffer,
  which no rule of the specification fixes. The lane bench's SKP and reset
  checks assume that both sides of the elastic buffer move one entry a
  cycle and that a data word reaches the deskew FIFO at most once, and it
  catches the early-read survivor only when an old word waits in the row
  that the read side restarts from (run record 22).
- Hand-over gaps with dense SKP ordered sets: in `hand_over_gaps_short_skp`
  (three gaps of 36 to 60 cycles on random lanes, a SKP ordered set every 6
  blocks) each round takes hundreds of retrainings (627 in all at seed 1 on
  f4b4607), since every SDS wait times out while the lane that lost its
  words lies more than 16 words behind, until the 5,600 ppm offset lets it
  catch up. The test passes.
- Read latency with the line slow: below its low mark the elastic buffer's
  read side repeats an empty entry until its registered fill passes the
  mark, so a lane can leave three empty entries in a row. Worked from the
  RTL, a read whose flit waits for its CRC word behind such a pause can
  leave 10 cycles after its last word, over the bound of 9 (design review,
  S5). No run has shown it: a probe of the real pops measured every read at
  3 to 7 cycles after its pop at up to 5,600 ppm either way (run record 19).
- Top timing: the recorded sign-off of 830a0ae reads setup -130.3 ps at
  SS on 53 endpoints, output setup -18.0 ps at `scan_out[31]` and hold
  -8.3 ps at FF. Its worst groups were `req_ready` into the owed-credit
  count, `slot_b_sectors` into the read lookup, `partial_line` into
  `partial_state` and `evict_ready` into the evict output's clock gates.
  Each failing item stands in `signoff/pending` with that run's figure and
  cause. These are the figures of 830a0ae, an RTL without the mends that
  followed it, and each row says so: the top of this RTL is not signed off,
  so whether each row still has a miss behind it is not known.
- Top slew: 19 pins over the limit, up to 0.482 ns, in the recorded
  sign-off of 830a0ae. The ECO gives each group of far loads its own
  buffer and splits far loads again after hold repair (run record 13).
- Nine nets that the RTL keeps, so that `evict_ready` and `req_ready`
  meet one gate before their registers, have a driver and no load in the
  top's global-route stage (RSZ-0104): synthesis worked their logic out
  again elsewhere.
- Sign-off's electrical check counts the 272 PIPE and `rx_rst_n` ports,
  wired straight to lane pins, as unbuffered, since it reads each lane as
  its Liberty view. This stands as a `tool:` row in `signoff/pending`, and
  `scripts/port_buffers.tcl` shows each of them meeting a buffer as the
  first cell inside the lane. It was last tried on the top of 830a0ae.
- Top flat timing, shift mode: hold misses of up to 79 ps from lane
  registers into the top's receivers (830a0ae). In shift mode each lane
  clocks its core registers from its own `scan_clk` pin, about 170 ps
  ahead of the top's registers behind the core_clk tree. The misses end on
  D pins, which a scan flip-flop does not capture with `scan_en` high, but
  a capture cycle on `scan_clk` would meet them. No mode of the
  specification covers that cycle, and sign-off, which reads the lanes'
  functional views, does not see these paths.
- The top's mutants check catches 25 of 30 (26 needed); the control draw
  passes. The survivors and what runs measured about each are in
  `signoff/pending`.
  The control draw reads 19 of 20 from 496c9f9, whose `link_errors` run
  catches the flit assembler's `tail_framed` stuck at 1 and the slot
  decoder's control-slot load condition inverted. Its one survivor, the
  aligner's flush of every FIFO in every cycle that a lane is out of lock
  (the SDS wait's term of `abandoned` stuck at 1), has no better test: by
  reasoning, no word that the FIFOs hold at a relock is one that the
  specification requires to be used, and the one difference that a run
  showed, an extra alignment error in round 5 of `deskew_fill`, lies within
  that round's allowed count and was not traced.
- `deskew_fill` cannot show lane 0's framing across the flush that ends a
  hunt in its rounds 5 and 6: the lanes realign at an SKP ordered set
  before the retraining EIEOS reseeds the lost lane's descrambler, so those
  rounds fail only on a CRC error after the RETRY_ACK. Its rounds on the
  design review's finding D1 would pass on a design without D1's deskew
  flush too, since the FIFOs drain before the next hunt.
- A write header that arrives in a good flit while all 32 store-buffer
  entries are in use, which a remote that keeps its credits never sends,
  is dropped with its data and reported as nothing. The specification
  does not say what such a write does.
- A line whose missing sectors stores complete after its FILL has left
  still waits for the whole answer before it streams, so a slow east side
  holds up every eviction meanwhile.
- Bench cases that find less than they could: the standard-training case
  of `core_reset` runs seed 1 alone; the hand-over gap case of `skp_errors`
  draws its gap length at random on lanes 2 and 7 only, so lane 0, which
  carries the flit framing, lags only in the run's last phase; the full store-buffer case of
  `link_errors` stops there on the store buffer's own assertion. The
  message model found that a LINE beat can pass an earlier partial write's
  WRITE beat if the write's merge and its bank read are apart, which the RTL
  prevents by holding the write at M1; no bench case covers that order. The
  bench's read-latency figure counts from a fixed lane delay of 21 core
  edges, while the lanes pop 1 to 4 edges later, so it reads up to 4 cycles
  high: the `latency` run passes at seed 1 and fails at seed 2 on that
  count alone (run record 19).
- Not done: hand-off of the top. RTL freeze is not declared.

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
| `make ci` | the test command: lint, read latency, `signoff --only lock,design,bench,coverage,mutants` on both levels, the bench's `lru_victim` on an inverted LRU update, lane placement, `signoff --early` on both levels, the floorplan check |
| `make all` | both levels from synthesis to GDS, and the lane's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) |
| `make signoff` | `make all`, `signoff run --record` on the lane and then the top, and the project's own checks |
| `make model` | the Murphi models of the WCB protocol |
| `make lint` | Verilator lint of both levels |
| `make eco-pin-access` | `scripts/eco_pin_access.sh`: the ECO stage on the routed lane with the top's ECO settings and the hold buffers of `tests/cases/eco_hold_flood.tcl`, whose detailed route stops with DRT-1231; passes when the stage then routes every net in a session of its own, and fails when no stop came. `--retries 0` must fail. At 4959d79 on the routed lane of run record 20, at 4 threads: one stop, on a flop's D pin, then routed in its own session to 0 markers, about 35 minutes; `--retries 0` fails on that stop (run record 21). Not in CI, since it needs a routed lane |
| `scripts/patched_bench.sh PATCH TEST` | the bench's TEST on a copy of `rtl/` with PATCH applied. CI runs `lru_victim`, which checks the victim of each miss against the order of the bench's own stores, on `tests/cases/line_state_lru_inverted.patch` and expects it to fail |

`build/` holds every result. A stage reruns when the content of its inputs
changes.

`make ci` passed 13 of 13 steps in 60 minutes at 4 threads on a792627 in
an empty build folder with `OPENROAD` unset, beside the top's placement,
most of it in the mutants checks of both levels (run record 22).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `sim/` | simulation models of the three SRAM types |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `tests/` | the read-latency probe, the reset and scan benches, and the fault cases of the project's checks and of the bench |
| `murphi/` | the protocol models |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | the flow library and each level's setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | lint, CI and the project's own checks |
| `doc/` | the specification, the plan, the design review and the model checking |
| `runs/` | the run table and run records |
