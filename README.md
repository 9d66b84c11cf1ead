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

![Placed top level](runs/cxl_rx_wcb_place.png)

The design is **not signed off**. Both levels are synthesized at full size,
placed on their designed floorplans and have clock trees. The top is routed
globally without overflow, and both levels were in detailed routing at the
last commit of this pass; GDS and the full `signoff` run are still to come.
The open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them. Timing is at SS with
5% OCV and the specification's uncertainty, on estimated wires until routing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, lane | 0 ps | +2.9 ps after global routing | Clock trees and routing |
| rx_clk setup, lane | 0 ps | +235.3 ps after global routing | Clock trees and routing |
| core_clk setup, top | 0 ps | -204.6 ps after global routing, 1,149 endpoints after CTS repair | Clock trees and routing |
| hold at SS and FF | 0 ps | met in the lane after CTS; top PIPE hold reads the lane estimate until its ECO | Clock trees and routing |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 64.3 ps and 329.0 ps after CTS, estimated wires | `scripts/clock_tree_check.sh`, Clock trees and routing |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 147.7 ps and 682.1 ps after CTS, estimated wires | `scripts/clock_tree_check.sh`, Clock trees and routing |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 182.0 ps and 95.1 ps, all eight lanes flat after CTS, estimated wires | `scripts/gray_skew.sh` |
| SLVT share | 25% a level | 10.7% (lane), 9.5% (top) after CTS | `scripts/slvt_share.tcl` |
| Static IR drop | 1% lane, 2% top | not run (needs the routed databases) | |
| Read latency | 9 cycles | 9 | `scripts/read_latency.sh` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Cells, lane | 19,000 (estimate) | 9,274 synthesized at `EB_DEPTH` = 48, 10,505 after CTS | First synthesis, Clock trees and routing |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 59,184 synthesized, 69,065 after routing repair | Clock trees and routing |
| Starting utilization | 58% lane, 52% top | 58.0%, 52.1%, every flop counted as its scan twin | `scripts/utilization.tcl` |
| Outline | width 1.2 times height | die 342.79 x 285.66 um, lane 108.38 x 32.40 um | Clock trees and routing |

The lane is about half its cell estimate at the largest elastic buffer the
specification allows, and the top is about three times its estimate. Neither
is padded or cut. Sign-off's size check passes at the top (59,163 cells
against 1.5 times the specification's 40,000, buffers and ties aside).

## Open items

- Top setup: every clock gate's clock pin sits about 150 ps ahead of the
  registers it clocks, and the gates' enable setup is 50 to 88 ps at SS, so
  enable paths have about 230 ps less than register paths. Most of the top's
  misses end on a gate enable. The fix needs shallower gated branches or
  enables computed a cycle ahead (an RTL change).
- Lane routing: the elastic buffer's 48 x 38 flip-flops and their 48-way
  read multiplexer leave 14 to 35 congested global-routing cells on M2 to
  M5, and detailed routing left 17,560 markers after its first pass and
  10,026 after its second (80 minutes). The planned depth of 32 entries is
  the next step.
- After an alignment attempt times out, the lane aligner realigns with every
  deskew FIFO at 15 to 18 of its 32 words, and the backlog drains at one word
  a gearbox bubble over about 1,000 cycles. Reads then meet the 9-cycle bound
  from the pop, but take up to 14 more cycles from the PIPE word; this was
  measured with a probe inside the design, and no test holds the backlog.
- The top's clock tree, global and detailed routing of this pass ran stage by
  stage from the flow's scripts on a placement that read an earlier lane
  estimate; `make` rebuilds both levels in order.
- The sign-off bench's `+test=latency` run fails: it can see only the ports,
  so it counts from the PIPE word less a fixed lane delay, which takes in the
  time a word waits in its deskew FIFO. The specification counts from the
  deskew pop, which the project's own probe measures at 9 cycles. The run
  stays in, listed in `signoff/pending`.
- The locked lane limits have no PIPE port budget, so the lane's PIPE inputs
  are held to 0.4 ns against the mean clock arrival rather than the pin. This
  is listed in `signoff/pending`.
- Mutants and coverage are not in CI yet: both checks stop at the failing
  latency run. With that run left out, the runs cover 100% of lines and
  branches at both levels, and catch 25 of 30 mutants at the top and 22 of
  30 in the lane (26 needed); the survivors and their causes are in
  `signoff/pending`.
- GDS, the lane's hand-off views from the routed lane, IR drop, flat timing
  on the routed netlists and the full `signoff` run of both levels are not
  done yet. The ECO, final, GDS and view stages have run only on scratch
  copies of the global-routing databases, with estimated parasitics in place
  of extraction, to check the scripts: both GDS files streamed with every
  cell's layout found but the kit's SRAMs, which have none. The project's own checks (scan shift through all 34 chains,
  four-state reset, read latency, floorplan, SLVT and utilization) pass on
  the placed or CTS databases.
- `make ci` passes (12 steps), with the bench at SIGNOFF PARTIAL and the
  latency run open.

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
