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
streamed to GDS and has its hand-off views; its sign-off run passes every
check but one (the PIPE budget, which the locked limits cannot express) and
is recorded in `runs/signoff.csv`. The top is synthesized at full size,
placed and has its clock trees, but has not yet been routed in detail. The
open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, both modes | 0 ps | +18.7 ps in sign-off (SS, TT, FF); core_clk +13.3 ps and rx_clk +218.4 ps in the flow's final report | `signoff run --record` (lane), Lane sign-off, and the top's second routing pass |
| Hold, lane, both modes | 0 ps | +4.2 ps in sign-off (SS, TT, FF) | `signoff run --record` (lane) |
| Gate-level runs, lane | every run from random and all-ones starts | 20 of 20 | `signoff run --record` (lane) |
| core_clk setup, top | 0 ps | -128.5 ps (TNS -1.9 ns) after CTS repair, -210.3 ps (TNS -32.9 ns) after global routing, where the top repairs no setup | Lane sign-off, and the top's second routing pass |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 84.3 ps and 366.1 ps on the routed lane's SPEF (the earliest sinks are the PIPE capture registers of the early branch) | `scripts/clock_tree_check.sh` on `build/checks/cts3`, Lane sign-off, and the top's second routing pass |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 78.3 ps and 551.6 ps, top after CTS (2b13976) on estimated wires with the routed lane's views | `scripts/clock_tree_check.sh` on `build/checks/cts3` |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 139.7 ps and 49.8 ps, all eight lanes flat after CTS, estimated wires | `scripts/gray_skew.sh` on `build/checks/cts2` |
| SLVT share | 25% a level | 12.2% (lane, final), 6.6% (top, after CTS, trial run) | stage summaries |
| Static IR drop | 1% lane, 2% top | lane within its limit in sign-off; top not run | `signoff run --record` (lane) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | lane passes in sign-off; top 25 (19 of 20 in control) | `signoff run --record` (lane), `signoff --only mutants` (top, at 78937b7) |
| Cells, lane | 19,000 (estimate) | 7,899 by sign-off's count at `EB_DEPTH` = 32, 9,056 routed | `signoff run --record` (lane) |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 52,570 by sign-off's size count, 61,301 placed, 67,977 after global routing | Routing at the planned elastic-buffer depth |
| Starting utilization | 58% lane, 52% top | 57.9%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.7% routed | stage summaries |
| Outline | width 1.2 times height | die 335.02 x 279.18 um, lane 93.20 x 31.59 um | stage summaries of ec0641f |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (52,570 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Top routing: no detailed route of the top has converged yet. At a
  placement density of 0.60 the first detailed pass left 38,892 markers in
  the band between the SRAM rows; at 0.40, which spreads the cells over the
  room west of the SRAMs, global routing left 86 congested cells and the
  first detailed pass 25,816 markers, most of them M2 end-of-line
  keep-outs, with 1.47 m of wire.
  No top GDS, views, ECO or sign-off run exist yet.
- Top setup: -128.5 ps (TNS -1.9 ns) after the clock-tree stage with the
  new tree, and -210.3 ps (TNS -32.9 ns) after global routing, from an
  SRAM's read data to the evict registers over long wires: at a density of
  0.40 the cells spread west of the SRAMs, and the top repairs no setup on
  global routes, since each edit there rerouted its congested cells again
  (its repair of slew after the route had not ended after 72 minutes, and
  now runs before the route). The top's ECO sizes cells only.
- Lane rx_clk: skew 84.3 ps and insertion 366.1 ps on the routed lane
  (limits 80 and 350). The earliest sinks are the PIPE capture registers on
  their early branch, which the tree places 70 ps inside the tree on
  placement estimates; the latest are elastic-buffer rows behind ICGx1
  clock gates. A tree with the rx_clk multiplexer at the pin, a strong root
  driver and ICGx5 gates met both (55.8 and 265.5 ps) but failed LVS, since
  the multiplexer stood in a row of the other orientation; it was reverted
  (run record 05).
- Lane alignment recovery: with 192 bits of lane skew at +5,600 ppm, two
  SKP ordered sets with invalid sync headers within about 1,600 cycles used
  to leave every deskew FIFO full, so the link never realigned. Aligned
  lanes that disagree now stay in step and pass that ordered set without
  waiting, and `+test=skp_errors` is in the run list. The 16-cycle timeout
  path still raises every deskew FIFO to the fullest lane's level: the
  bench's round with two corrupted SKP ordered sets in a row on one lane
  peaks at 29 to 32 of the 32 words and recovers, so two timeouts close
  together could still overflow them. The top has not been placed or routed
  with this change.
- The top's mutants check catches 25 of 30 (26 needed) and 19 of 20 in
  control logic at 78937b7. The survivors and what the runs measured about
  each are in `signoff/pending`.
- The locked lane limits have no PIPE port budget, so the lane's PIPE inputs
  are held to 0.4 ns against the mean clock arrival rather than the pin. This
  is listed in `signoff/pending`.
- Not run in this pass: flat timing on routed netlists (the top has none),
  the scan shift simulation, the four-state reset simulation, and the SLVT
  and utilization scripts on final databases; they ran on the placed or CTS
  databases of earlier passes. RTL freeze is not declared.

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
| `make ci` | the test command: lint, read latency, `signoff --only lock,design,bench,coverage` on both levels, lane placement, `signoff --early` on both levels, the floorplan check |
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
