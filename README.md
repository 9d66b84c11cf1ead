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

The design is **not signed off**. Both levels are synthesized at full size and
placed on their designed floorplans. Clock trees, routing, GDS and the full
`signoff` run come next.

## Targets and results

Figures are from commit 4cd24d0 unless the run says otherwise. The run
records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, lane | 0 ps (placed: -50 ps) | +44.3 ps placed, ideal clocks | Placement of both levels |
| core_clk setup at SS, 5% OCV, top | 0 ps (placed: -50 ps) | -4.0 ps placed, ideal clocks | Placement of both levels |
| rx_clk setup at SS | 0 ps | +296.4 ps (lane), +529.3 ps (top ports) | Placement of both levels |
| hold at SS and FF | 0 ps | not run (needs the clock tree) | |
| core_clk skew and insertion | 100 ps, 600 ps | not run | |
| rx_clk skew and insertion | 80 ps, 350 ps | not run | |
| Gray pointer data path | 800 ps | bounded in the SDC, checked by `signoff --early` | CI |
| Gray pointer bit-to-bit skew | 150 ps | not run | |
| SLVT share | 25% a level | 11.8% (lane), 8.8% (top) | Placement of both levels |
| Static IR drop | 1% lane, 2% top | not run | |
| Read latency | 9 cycles | 9 | `scripts/read_latency.sh` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Cells, lane | 19,000 (estimate) | 9,274 at `EB_DEPTH` = 48 | First synthesis |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 59,184 | Placement of both levels |
| Starting utilization | 58% lane, 52% top | 58.0%, 52.1% | Placement of both levels |
| Outline | width 1.2 times height | 333.07 x 277.56 um | Placement of both levels |

The lane is about half its cell estimate at the largest elastic buffer the
specification allows, and the top is about three times its estimate. Neither
is padded or cut. Sign-off's size check passes at the top (59,163 cells
against 1.5 times the specification's 40,000, buffers and ties aside).

## Open items

- The sign-off bench's `+test=latency` run fails: it can see only the ports,
  so it counts from the PIPE word less a fixed lane delay, which takes in the
  time a word waits in its deskew FIFO. The specification counts from the
  deskew pop, which the project's own probe measures at 9 cycles. The run
  stays in, listed in `signoff/pending`.
- The locked lane limits have no PIPE port budget, so the lane's PIPE inputs
  are held to 0.4 ns against the mean clock arrival rather than the pin. This
  is listed in `signoff/pending`.
- Mutants and coverage are not in CI yet: every run must pass for the
  mutant check, and the latency run above does not.
- Clock trees, routing, GDS, scan shift simulation, flat timing, skew and
  IR drop are not done yet.
- `make ci` passes here (12 steps, about 7 minutes with the synthesis
  already built), with the bench at SIGNOFF PARTIAL and the latency run
  open.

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
| `make ci` | the test command: lint, read latency, `signoff --only lock,design,bench` on both levels, lane placement, `signoff --early` on both levels, the floorplan check |
| `make all` | synthesis, floorplan, scan and placement of both levels, and the lane's views for the top |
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
