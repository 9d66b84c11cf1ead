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
streamed to GDS and has its hand-off views; its sign-off run is recorded in
`runs/signoff.csv`. The top is synthesized at full size, placed, has its
clock trees and is routed globally, but its detailed routing did not
converge in this pass. The open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, lane | 0 ps | -4.7 ps at one endpoint (a `deskew_pop` port path) in sign-off; +0.3 ps in the flow's final report | `signoff run` (lane), Routing at the planned elastic-buffer depth |
| rx_clk setup, lane | 0 ps | +272.0 ps, routed and extracted | Routing at the planned elastic-buffer depth |
| shift mode, lane | 0 ps | setup and hold met at SS, TT and FF in sign-off | `signoff run` (lane) |
| hold, lane | 0 ps | met at SS, TT and FF in sign-off | `signoff run` (lane) |
| core_clk setup, top | 0 ps | -60.8 ps after CTS repair (14 endpoints), -85.4 ps and TNS -12.0 ns after global routing | Routing at the planned elastic-buffer depth |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 56.7 ps and 309.3 ps after CTS, estimated wires | `scripts/clock_tree_check.sh`, Routing at the planned elastic-buffer depth |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 115.0 ps and 693.7 ps after CTS, estimated wires | `scripts/clock_tree_check.sh`, Routing at the planned elastic-buffer depth |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 139.7 ps and 49.8 ps, all eight lanes flat after CTS, estimated wires | `scripts/gray_skew.sh` on `build/checks/cts2` |
| SLVT share | 25% a level | 9.0% (lane, final), 6.2% (top, after CTS) | stage summaries |
| Static IR drop | 1% lane, 2% top | lane within its limit in sign-off; top not run | `signoff run` (lane) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | 27 (lane), 24 (top) | `signoff --only mutants` |
| Cells, lane | 19,000 (estimate) | 7,964 synthesized at `EB_DEPTH` = 32, 9,077 routed | Routing at the planned elastic-buffer depth |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 52,570 by sign-off's size count, 61,301 placed, 67,977 after global routing | Routing at the planned elastic-buffer depth |
| Starting utilization | 58% lane, 52% top | 57.8%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.6% routed | stage summaries |
| Outline | width 1.2 times height | die 335.02 x 279.18 um, lane 93.42 x 31.59 um | Routing at the planned elastic-buffer depth |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (52,570 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Top routing: the first detailed pass left 38,892 markers, most of them M2
  end-of-line keep-outs and shorts in the logic band between the SRAM rows,
  where global routing at 25% of every layer's tracks had reported no
  overflow. The lane had the same symptom until its track shares were set
  and its clock nets lost the tree builder's double spacing. The top's nets
  lost the double spacing too; with the lane's track shares its
  routability-driven placement inflated the cells by 64.9% and diverged, so
  the band between the SRAM rows needs more room, which is the floorplan's
  next change. No top GDS, views or sign-off run exist yet.
- Lane setup: -4.7 ps at one endpoint from `deskew_pop` in sign-off, where
  the flow's extraction reads +0.3 ps; the ECO's sizing with a margin
  stopped on an incomplete global route (RSZ-0074).
- Lane gate-level runs fail at power-up: the bench starts in shift mode
  with `scan_clk` stopped, and the reset synchronizers' two retiming
  flip-flops have no reset, so from random start states two assertions stop
  the run at 5 ns. The RTL bench starts every flip-flop at 0. Details in
  `signoff/pending`.
- Top setup: -85.4 ps after global routing. The worst paths launch from
  registers at the late end of the register tree's window and end on SRAM
  pins at its early end.
- core_clk skew 115.0 ps and insertion 693.7 ps across both levels: the
  lanes and SRAMs land inside the top registers' window, but that window is
  115 ps wide and late. Shallower gated branches (larger gates driving their
  registers directly) are the next step.
- The top's mutants check catches 24 of 30 (26 needed); the six survivors
  and what the runs measured about each are in `signoff/pending`.
- The stage summaries of this pass printed hold slack in seconds
  (`hold_wns_ps` read -0.0 whatever the slack); the hold reports beside
  them (`*_hold.txt`) and sign-off give the real figure. The report script
  now prints ps, from the next run of each stage.
- After an alignment attempt times out, the lane aligner realigns with every
  deskew FIFO at 15 to 18 of its 32 words, and the backlog drains at one word
  a gearbox bubble over about 1,000 cycles (measured at 48 entries with a
  probe inside the design; no test holds the backlog).
- The locked lane limits have no PIPE port budget, so the lane's PIPE inputs
  are held to 0.4 ns against the mean clock arrival rather than the pin. This
  is listed in `signoff/pending`.
- Not run in this pass: flat timing on routed netlists (the top has none),
  the scan shift simulation, the four-state reset simulation, and the SLVT
  and utilization scripts on final databases; they ran on the placed or CTS
  databases of the last pass.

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
