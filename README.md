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
is recorded in `runs/signoff.csv`. `make` takes the top to GDS with no
router marker, but the top misses setup (-203.7 ps in the final report of
its last build) and has no recorded sign-off run yet; diagnostic sign-off
runs of its two routed builds are in run record 06. The open items below
say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, both modes | 0 ps | +16.6 ps in sign-off (SS, TT, FF); core_clk +8.5 ps and rx_clk +290.1 ps in the flow's final report | `signoff run --record` (lane, 83aaa48), run record 06 |
| Hold, lane, both modes | 0 ps | +4.1 ps in sign-off (SS, TT, FF); +0.3 ps in shift mode at FF in flat timing of the lane | `signoff run --record` (lane), `scripts/flat_timing.sh --level lane` |
| Gate-level runs, lane | every run from random and all-ones starts | 20 of 20 | `signoff run --record` (lane) |
| core_clk setup, top | 0 ps | -100.3 ps (TNS -7.1 ns) after global routing with repair on the global routes (22c392a), -64.6 ps after the ECO's sizing, -203.7 ps (TNS -29.1 ns) in the final report after the ECO's new global route | run record 06 |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 64.8 ps and 267.9 ps on the routed lane; 64.8 ps and 273.3 ps in each lane under the first routed top | `scripts/clock_tree_check.sh --level lane` (83aaa48), run record 06 |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 108.4 ps and 583.7 ps on the final top of 22c392a (top registers 434.7 to 543.1 ps), 121.1 ps and 569.5 ps on the first routed top | `scripts/clock_tree_check.sh`, run record 06 |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 137.1 ps and 50.0 ps on the routed lane | `scripts/gray_skew.sh --level lane` (83aaa48) |
| SLVT share | 25% a level | 12.3% (lane, final), 8.1% (top, after global routing of 22c392a) | stage summaries |
| Static IR drop | 1% lane, 2% top | lane within its limit in sign-off; top not recorded | `signoff run --record` (lane) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | lane passes in sign-off; top 25 (19 of 20 in control) | `signoff run --record` (lane), `signoff --only mutants` (top, at 78937b7) |
| Cells, lane | 19,000 (estimate) | 7,899 by sign-off's count at `EB_DEPTH` = 32, 8,961 routed | `signoff run --record` (lane) |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 52,570 by sign-off's size count, 62,793 placed, 69,541 after global routing (22c392a) | stage summaries, run record 06 |
| Starting utilization | 58% lane, 52% top | 57.9%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.6% routed (83aaa48), top 54.9% after global routing (22c392a) | stage summaries |
| Outline | width 1.2 times height | die 335.02 x 279.18 um, lane 93.20 x 31.59 um | stage summaries of ec0641f |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (52,570 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Top timing: -100.3 ps (TNS -7.1 ns) after global routing of the make
  build at 22c392a, which now repairs slew and setup on the global routes,
  and -64.6 ps with 45 endpoints left after that build's ECO sizing on
  extracted wires. Its ECO then routed the top from a new global route,
  which moved the repaired wires, and the final report read -203.7 ps
  (TNS -29.1 ns) and hold -28.9 ps at FF; the ECO now keeps the updated
  global routes (c2920fb), which gave the lane its earlier figures exactly,
  and has not yet run on the top. The worst paths run from the fill and line-state
  registers through about 20 stages of bank selection to a bank's address
  or chip enable, whose clock lands about 70 ps before the launching
  register's, and from the `req_ready` and `evict_ready` ports to
  `u_request_arbiter.credits_owed` and the evict output's clock-gate
  enables, where the reference pin's late arrival and the capture
  register's early arrival under 5% derates differ by about 97 ps, out of
  the 0.45 ns that the input budget leaves. Both need RTL work: a register
  ahead of each bank's address and enable, and ready ports that are
  registered before they reach a clock gate.
- Top sign-off: there is no recorded sign-off run of the top. A diagnostic
  run on the first routed top (routed at bc94e34 without an ECO, final and
  GDS by hand) passed design, size, equiv, crossings, bench, coverage,
  placement, lvs, grid, power, ir, macros, parasitics, corners, sdc,
  constrained and exceptions, and failed structure (fixed in 8720a5f),
  gatesim (every run stopped on a lane RTL assertion from random starts,
  22 of 22 pass since ea20627), routing
  only on a pending row that is now removed, electrical (1,321 slew misses
  of that unrepaired route), slack and clocks (run record 06).
- Top clock tree: sign-off's clock-pin slew at TT is 159.1 ps on 559 of
  12,295 pins against 60 ps, and core_clk skew across both levels is
  121.1 ps on routed wires (limit 100) against 78.3 ps on placement
  estimates. The tree's leaf nets are sized on placement estimates.
- Top shift mode: the shift constraints hold `core_rst_n` and `hrst_n`
  high, as the tester does while it shifts, and bound the AHB request fields
  into core_clk as the functional constraints do. In an openroad session on
  the routed top of the second make build (22c392a), at SS and FF with its
  extracted SPEF, this removed the reset paths (-2,607.2 ps at SS, 1,138
  endpoints) and the bridge's hold misses (-218.8 ps at FF, 27 endpoints).
  Hold still misses at FF on 230 endpoints: the 190 that miss in the
  functional mode too, with the same slack, and 40 port paths. The AHB
  outputs (-161.8 ps at FF, -212.0 ps at SS) and the hclk chain's
  `scan_out[31]` (-160.0 ps) launch from the hclk tree, about 0.2 ns ahead
  of the mean scan_clk arrival that the port budgets count from, and the
  lane chains reach `scan_out` at up to -89.6 ps. The session held SE low on
  the clock gates, because with SE high the kit's ICG view leaves openroad
  only a falling arc through the gate. No sign-off run has judged these
  constraints yet.
- The top's mutants check catches 25 of 30 (26 needed) and 19 of 20 in
  control logic at 78937b7. The survivors and what the runs measured about
  each are in `signoff/pending`.
- The elastic buffer's pointer assertions now wait for a first reset, and
  the top's gate-level runs pass 22 of 22 on the first routed top's
  netlists. The lane has not been rebuilt or signed off with this change.
- Lane alignment recovery: the 16-cycle SKP_END timeout path raises every
  deskew FIFO to the fullest lane's level. The bench's round with two
  corrupted SKP ordered sets in a row on one lane peaks at 29 to 32 of the
  32 words and recovers, so two timeouts close together could still
  overflow them.
- The locked lane limits have no PIPE port budget, so the lane's PIPE inputs
  are held to 0.4 ns against the mean clock arrival rather than the pin. This
  is listed in `signoff/pending`.
- Not done in this pass: the top's recorded sign-off, hand-off of the top,
  flat timing and the scan shift simulation on a repaired routed top, and
  the SLVT and utilization scripts on the top's final database. RTL freeze
  is not declared.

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
