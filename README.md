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

The design is **not signed off**. The lane is routed with no router marker,
streamed to GDS and has its hand-off views; its recorded sign-off run
(8f31ddf) passes 25 checks and leaves only sdc open (the PIPE budget, which
the locked limits cannot express). `make` takes the top to a GDS with no
router marker. The top built from a2a7815 (registered `fill_ready`,
registered fully dirty flags, fewer tracks kept from the global router)
read -27.7 ps after global routing, against -83.6 ps in run record 07. With
its ECO routing every net globally again (5662633), the final top reads
-72.0 ps (TNS -2.0 ns), hold -20.2 ps at FF and 192 slew misses of up to
0.64 ns; with the incremental route it read -159.9 ps (run record 08). No
sign-off run has judged this top yet.
The open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, both modes | 0 ps | +11.5 ps in sign-off (SS, TT, FF); core_clk +13.1 ps and rx_clk +245.5 ps in the flow's final report | `signoff run --record` (lane, 8f31ddf), run record 08 |
| Hold, lane, both modes | 0 ps | +4.8 ps in sign-off (SS, TT, FF); flat timing of the lane passes both modes at SS and FF (worst hold +4.8 ps func at FF, +5.1 ps shift at FF) | `signoff run --record` (lane, 8f31ddf), `scripts/flat_timing.sh --level lane` |
| Gate-level runs, lane | every run from random and all-ones starts | 20 of 20 | `signoff run --record` (lane) |
| core_clk setup, top | 0 ps | -27.7 ps (TNS -404.9 ps) after global routing; -103.8 ps on extracted routed wires, -16.8 ps on 6 endpoints after the ECO's sizing, -72.0 ps (TNS -2.0 ns) in the final report with the ECO's full global route (5662633), -159.9 ps with its incremental route (a2a7815 RTL); -3.596 ns in the recorded sign-off of the e5c96f2 top | flow reports, run records 07 and 08 |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 67.3 ps and 268.7 ps on the routed lane | `scripts/clock_tree_check.sh --level lane` (8f31ddf), run record 08 |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 126.1 ps and 576.5 ps on the final top of a2a7815 with the ECO's full global route (5662633), which moved the clock nets' routes; 89.5 ps and 526.2 ps on the same top with the incremental route (tree script of 1e0bcea) | `scripts/clock_tree_check.sh`, run record 08 |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 147.4 ps and 58.1 ps on the routed lane | `scripts/gray_skew.sh --level lane` (8f31ddf) |
| SLVT share | 25% a level | 11.7% (lane, final, 8f31ddf), 6.4% (top, final, a2a7815 RTL) | `scripts/slvt_share.tcl` |
| Static IR drop | 1% lane, 2% top | lane within its limit in sign-off; top not recorded | `signoff run --record` (lane) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | lane passes in sign-off; top 25 (18 of 20 in control) | `signoff run --record` (lane, 8f31ddf), `signoff --only mutants` (top, at e5c96f2, 930a992, a2a7815 and fdd55d4), in CI |
| Cells, lane | 19,000 (estimate) | 7,946 by sign-off's count at `EB_DEPTH` = 32, 9,028 routed | `signoff run --record` (lane, 8f31ddf) |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 52,570 by sign-off's size count (22c392a); 59,576 synthesized, 63,392 placed, 71,311 final (a2a7815 RTL) | stage summaries, run records 06 and 08 |
| Starting utilization | 58% lane, 52% top | 58.0%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.7% and top 54.8% final (a2a7815 RTL) | `scripts/utilization.tcl` |
| Outline | width 1.2 times height | die 335.66 x 279.72 um, lane 93.42 x 31.59 um | stage summaries of a2a7815 |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (52,570 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Top timing: the top built from a2a7815 read -27.7 ps (TNS -404.9 ps)
  after global routing with no net straying from its pins, and -103.8 ps
  on extracted routed wires. The ECO's sizing took that to -16.8 ps on 6
  endpoints and its hold repair added 1,465 buffers. With the ECO's full
  global route (5662633) the final top reads -72.0 ps (TNS -2.0 ns), worst
  from the merge pipeline's `partial_line` to `partial_state` through a
  26-load buffer, and 192 slew misses of up to 0.64 ns on the gates that
  select the banks' write data. The paths left after global routing run
  from `req_ready` into `u_request_arbiter.credits_owed`, whose register is
  clocked 63 ps before the mean arrival that the input budget counts from.
- Top sign-off: the recorded run (`runs/signoff.csv`) is that of the
  e5c96f2 top and leaves slack, electrical, clocks, mutants and levels open.
  The ECO now gives `scan_out[31]` and the core_clk chains' `scan_in` a
  shift-mode hold requirement (92fd8b8); the hold repair left `scan_out[31]`
  at -63.6 ps against a requirement taken at the larger corner gap between
  the hclk and core_clk means.
- Top clock tree: the tree script of 1e0bcea gives 89.5 ps of core_clk skew
  and 526.2 ps of insertion across both levels on the final top of a2a7815
  with the ECO's incremental route, and 126.1 ps and 576.5 ps once the ECO's
  full global route has moved the clock nets' routes. The ECO should keep
  the clock nets' guides. Sign-off's clock-pin slew on it is not yet read.
- Top flat timing (full-route ECO): func setup -72.3 ps (SS), hold -20.2 ps
  (FF); shift hold -70.7 ps (SS) and -74.1 ps (FF), worst from a lane's lock
  synchronizer to `u_link.g_lane[0].u_receiver.lock_reg/D`, not yet
  followed up.
- The top's mutants check catches 25 of 30 (26 needed) and 18 of 20 in
  control logic, with the same survivors at e5c96f2, 930a992, a2a7815 and
  fdd55d4. The survivors and what the runs measured about each are in
  `signoff/pending`.
- The bench reaches a line completed by a store in the cycle before its
  eviction starts in one trial of `model_cases`, found by sweeping the
  store's timing, since the specification gives no exact start cycle for
  any eviction trigger.
- Lane alignment recovery: the 16-cycle SKP_END timeout path raises every
  deskew FIFO to the fullest lane's level. The bench's round with two
  corrupted SKP ordered sets in a row on one lane peaks at 29 to 32 of the
  32 words and recovers, so two timeouts close together could still
  overflow them.
- The locked lane limits have no PIPE port budget, so the lane's PIPE inputs
  are held to 0.4 ns against the mean clock arrival rather than the pin. This
  is listed in `signoff/pending`.
- CI runs the mutants check on both levels since 6aa4d42, which takes it to
  about 27 minutes, past the 20 that it aims at.
- Not done in this pass: hand-off of the top. RTL freeze is not declared.

## Tools

The project needs these tools, installed on the machine:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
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
