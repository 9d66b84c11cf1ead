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

![Routed lane partition, cell outlines (run record: Routing at the planned elastic-buffer depth)](runs/rx_lane_final.png)

The design is **not signed off**. The RTL now holds the deskew flush of
b818704 (run record 11), and the top has not yet been built with it. The
lane with the flush is routed with no router marker, streamed to GDS and has
its hand-off views; its recorded sign-off run (c37b6d9) passes 24 checks,
fails electrical on 11 slew misses of scan-input nets and leaves sdc open
(the PIPE budget, which the locked limits cannot express). The lane before
the flush (8f31ddf, rebuilt at 830a0ae with the same figures) had no slew
miss. With the lane ECO of 52b2219 and the RTL of cd90800, an unrecorded
sign-off run of the lane finds no slew miss, and once the pending slew row
is removed only sdc stays open on that budget (run record 12). `make`
takes the top to a GDS with no router marker. The
top's recorded sign-off run of 830a0ae (RTL of a2a7815, ECO of 08dcac3, lanes without the flush)
passes 25 checks, clocks, drc, lvs, ir and sdc among them, and reads setup
-130.3 ps at SS on 53 endpoints, hold -8.3 ps at FF and 19 slew misses of up
to 0.482 ns (run record 10). Against the recorded run before it (68da39d,
-72.0 ps, -20.2 ps and 187 slew misses), the ECO that keeps every unchanged
net's global route and buffers far loads held the slew and hold repairs
through the detailed route, while setup lost to a late input that synthesis
folded into an adder and to wide fanout in the read lookup.
The open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, both modes | 0 ps | +18.7 ps in sign-off (SS, TT, FF); core_clk +9.5 ps and rx_clk +233.5 ps in the flow's final report | `signoff run --record` (lane, c37b6d9), run record 11 |
| Hold, lane, both modes | 0 ps | +3.7 ps in sign-off (SS, TT, FF); flat timing of the lane passes both modes at SS and FF (worst hold +3.7 ps func at FF, +5.0 ps shift at FF) | `signoff run --record` (lane, c37b6d9), `scripts/flat_timing.sh --level lane` |
| Gate-level runs, lane | every run from random and all-ones starts | 24 of 24 | `signoff run --record` (lane, c37b6d9) |
| core_clk setup, top | 0 ps | -130.3 ps (53 endpoints) in the recorded sign-off of the 830a0ae top (ECO of 08dcac3), final report -121.4 ps; before it -72.0 ps in the recorded sign-off of the a2a7815 top with the ECO of 5662633 | `signoff run --record` (top, 830a0ae), run records 09 and 10 |
| Hold, top | 0 ps | -8.3 ps at FF on 107 endpoints in the recorded sign-off of 830a0ae; -20.2 ps in that of a2a7815 (ECO of 5662633) | `signoff run --record` (top, 830a0ae), run records 09 and 10 |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 61.1 ps and 263.1 ps on the routed lane of 52b2219 with cd90800; 97.0 ps and 299.7 ps on that of c37b6d9 (skew missed); 67.3 ps and 268.7 ps on that of 8f31ddf | `scripts/clock_tree_check.sh --level lane`, run records 08, 11 and 12 |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 96.8 ps and 540.5 ps on the final top of 830a0ae; 126.1 ps and 576.5 ps before the ECO kept the clock nets' global routes (5662633) | `scripts/clock_tree_check.sh`, run records 09 and 10 |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 138.0 ps and 51.4 ps on the routed lane | `scripts/gray_skew.sh --level lane` (c37b6d9) |
| SLVT share | 25% a level | 10.7% (lane, final, c37b6d9), 6.9% (top, final, 830a0ae) | `scripts/slvt_share.tcl`, run records 10 and 11 |
| Static IR drop | 1% lane, 2% top | both within their limits in sign-off | `signoff run --record` (lane c37b6d9, top 830a0ae) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | lane 28 (19 of 20 in control); top 25 (18 of 20 in control, 19 of 20 with the deskew flush), 24 at 1b18b23 with a new draw | `signoff run --record` (lane, c37b6d9), `signoff --only mutants` (top, at e5c96f2, 930a992, a2a7815, fdd55d4, 830a0ae and c37b6d9), in CI |
| Cells, lane | 19,000 (estimate) | 8,037 by sign-off's count at `EB_DEPTH` = 32, 9,163 routed | `signoff run --record` (lane, c37b6d9) |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 53,684 by sign-off's size count (a2a7815, 68da39d); 59,555 synthesized, 75,493 final with the ECO of 08dcac3 (830a0ae) | stage summaries, run records 08 and 10 |
| Starting utilization | 58% lane, 52% top | 58.0%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.7% (830a0ae) and top 55.4% final (830a0ae) | `scripts/utilization.tcl` |
| Outline | width 1.2 times height | die 335.66 x 279.72 um (a2a7815), lane 94.01 x 31.59 um (c37b6d9) | stage summaries |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (53,684 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Lane scan chains (run record 12): the chain order sorts each branch on
  the position along a strip ahead of the strip, so chains alternate
  between strips two apart, with 1,323 links over 12 um and 30.2 mm of scan
  wire on the placed lane of c37b6d9 (201 links and 17.4 mm in the intended
  order). This gave that lane 11 slew misses of up to 0.4315 ns at SS, and
  in a scratch run of the lane of cd90800 the intended order took global
  route congestion from 13 cells to none. The lane ECO now sizes such scan
  flip-flops and sets the PIPE capture branch on the routed wires. The lane
  of 52b2219 with cd90800 has no slew miss in an unrecorded sign-off run
  and rx_clk skew of 61.1 ps in the clock-tree check. The order is
  corrected at both levels from the commit after the record's.
- The top has not been rebuilt with the lane of c37b6d9. Its figures above
  are of 830a0ae (RTL of a2a7815), whose lanes have no deskew flush.
- The deskew flush added three lane ports (`deskew_flush`, and
  `deskew_pushed_data` and `deskew_pushed_sds` for lane 0's flit framing).
  Its design review (rows D1 to D4) found, from the RTL alone, a case that
  can still fill lane 0's deskew FIFO: a lane that loses block lock or is
  reset during a wait ends the hunt with no timeout and so no flush, and
  the next wait then starts from about 23 words. That row and its test are
  open.
- Top timing: the recorded sign-off of the 830a0ae top (ECO of 08dcac3)
  reads setup -130.3 ps at SS on 53 endpoints and hold -8.3 ps at FF. The
  worst path runs from `req_ready` through eleven gates into
  `u_request_arbiter.credits_owed`, since synthesis folded the late input
  into the count's adder, and the ECO's setup repair, which reads its new
  and changed nets without parasitics, judged it at -21.6 ps while a weak
  repair buffer drove 32 fF on it. Next come `slot_b_sectors` into the
  slot decoder's hold registers and the read-release entries, where every
  sector-select bit reaches all 16 lines of the read lookup through six
  buffer stages, `partial_line` into `partial_state`, and `evict_ready`
  into the evict output's clock gates, which the tree clocks about 260 ps
  before the mean from which the port budget counts (run record 10).
  Keeping both values of the credit counts as nets of their own (6f09077)
  took the `req_ready` path from -2.9 ps to +70.7 ps at placement and off
  the worst three at global route, where the top read -70.6 ps (TNS
  -887.0 ps, against -61.1 ps and -950.9 ps), led by `evict_ready` into that
  clock gate. No top with this RTL has been routed.
- Top slew: 19 pins over the limit, up to 0.482 ns. The ECO buffers the
  far loads of every net that still misses on the routed wires, which took
  the misses from 106 to 19. Those left are bank write-data nets whose every
  load missed, so that the buffer went beside the near loads and still
  drives the far bank column, two hold buffers across both halves of the
  die and `scan_mode` to lanes 5 to 7. A buffer beside each far cluster of
  loads is the next change.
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
- The top's mutants check catches 25 of 30 (26 needed) and 18 of 20 in
  control logic, with the same survivors at e5c96f2, 930a992, a2a7815 and
  fdd55d4, and at c37b6d9 (19 of 20 in control). At 1b18b23, with a new
  draw, it catches 24 of 30: the new survivor is bit 3 of the request
  arbiter's owed-credit count in its test for zero, which acts only when
  exactly 8 or 24 credits are owed, and no bench run is known to reach 8.
  That test is still to be written. The survivors and what the runs measured about each are in
  `signoff/pending`.
- The bench reaches a line completed by a store in the cycle before its
  eviction starts in one trial of `model_cases`, found by sweeping the
  store's timing, since the specification gives no exact start cycle for
  any eviction trigger.
- The locked lane limits have no PIPE port budget, so the lane's PIPE inputs
  are held to 0.4 ns against the mean clock arrival rather than the pin. This
  is listed in `signoff/pending`.
- CI runs the mutants check on both levels since 6aa4d42, which takes it to
  about 27 minutes, past the 20 that it aims at.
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
