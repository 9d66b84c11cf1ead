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
(ec2193c) passes 24 checks and leaves two open: electrical (7 pins up to
0.3297 ns of slew on test-control nets, against 0.32 ns) and sdc (the PIPE
budget, which the locked limits cannot express). `make` takes the top to a
GDS with no router marker. Its first recorded sign-off run (top built from
e5c96f2) passes 24 checks and leaves mutants, slack, clocks, electrical and
levels open. Its setup fails by up to
3.6 ns, because the ECO's incremental global route took nets of its hold
buffers round the die (run record 07).
The open items below say what is missing and why.

## Targets and results

Figures name the run record in `runs/` that made them, or the sign-off run.
Timing is at SS with 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, both modes | 0 ps | +3.7 ps in sign-off (SS, TT, FF); core_clk +6.8 ps and rx_clk +241.7 ps in the flow's final report | `signoff run --record` (lane, ec2193c), run record 07 |
| Hold, lane, both modes | 0 ps | +3.6 ps in sign-off (SS, TT, FF); flat timing of the lane passes both modes at SS and FF (worst hold +3.6 ps, shift at FF +5.0 ps) | `signoff run --record` (lane, ec2193c), `scripts/flat_timing.sh --level lane` |
| Gate-level runs, lane | every run from random and all-ones starts | 20 of 20 | `signoff run --record` (lane) |
| core_clk setup, top | 0 ps | -3.596 ns in sign-off (SS) after the ECO's reroute; -83.6 ps (TNS -1.85 ns) after global routing with repair, -105.2 ps on extracted routed wires and -24.1 ps with 6 endpoints left after the ECO's sizing (e5c96f2 RTL) | `signoff run --record` (top), run record 07 |
| rx_clk skew and insertion, each lane | 80 ps, 350 ps | 64.5 ps and 266.2 ps on the routed lane | `scripts/clock_tree_check.sh --level lane` (ec2193c), run record 07 |
| core_clk skew and insertion across levels | 100 ps, 600 ps | 186.3 ps and 635.4 ps on the final top of run record 07 (top registers 415.1 to 592.0 ps, after the ECO routed the clock nets again); 108.4 ps and 583.7 ps on the final top of 22c392a | `scripts/clock_tree_check.sh`, run records 06 and 07 |
| Gray pointer data path and bit skew | 800 ps, 150 ps | 152.0 ps and 60.6 ps on the routed lane | `scripts/gray_skew.sh --level lane` (ec2193c) |
| SLVT share | 25% a level | 11.7% (lane, final, ec2193c), 6.7% (top, after global routing, e5c96f2 RTL) | stage summaries |
| Static IR drop | 1% lane, 2% top | lane within its limit in sign-off; top not recorded | `signoff run --record` (lane) |
| Read latency | 9 cycles | 9 (bench and probe; the probe measures 8 and composes 9) | `scripts/read_latency.sh`, bench `+test=latency` |
| Store interval under a backlog of hits | 2.0 cycles | 2.000 | bench `+test=workload` |
| 6 ns lane skew, 5,600 ppm, 40,000 cycles | no lost or repeated word | passes both directions | bench `+test=acceptance` |
| Coverage | 90% of lines and branches | 100% at both levels | `signoff --only coverage`, in CI |
| Mutants | 26 of 30 | lane passes in sign-off; top 25 (18 of 20 in control) | `signoff run --record` (lane, ec2193c), `signoff --only mutants` (top, at e5c96f2 and 930a992), in CI |
| Cells, lane | 19,000 (estimate) | 7,946 by sign-off's count at `EB_DEPTH` = 32, 9,076 routed | `signoff run --record` (lane, ec2193c) |
| Cells, top | 20,000 (estimate), 40,000 ceiling | 52,570 by sign-off's size count (22c392a), 63,090 placed, 70,370 after global routing (e5c96f2 RTL) | stage summaries, run records 06 and 07 |
| Starting utilization | 58% lane, 52% top | 57.9%, 52.1% at the floorplan, every flop counted as its scan twin; lane 65.8% routed (ec2193c), top 55.0% after global routing (e5c96f2 RTL) | stage summaries |
| Outline | width 1.2 times height | die 335.02 x 279.18 um, lane 93.20 x 31.59 um | stage summaries of ec0641f |

The lane is well under its cell estimate at the planned elastic-buffer depth,
and the top is about three times its estimate. Neither is padded or cut.
Sign-off's size check passes at the top (52,570 cells against 1.5 times the
specification's 40,000, buffers and ties aside).

## Open items

- Top timing: the bank arbiter no longer waits for the fill grant
  (e5c96f2), and the top built by make from it read -43.6 ps (TNS
  -106.3 ps) after the repair on its global routes, against -93.7 ps for
  22c392a, and -24.1 ps on 6 endpoints after the ECO's sizing on extracted
  wires. The ECO's hold repair then put 1,985 buffers at the east ports
  (the fill data registers are clocked 55 ps after the mean arrival at FF),
  its incremental global route took 118 changed nets more than 50 um outside
  their pins' box, and the final top missed setup by 3.6 ns with slews up
  to 7.0 ns. The ECO now reports such nets and its timing on the global
  routes before the detailed route (0f122b6). The worst path before the
  reroute ends at the `fill_ready` port, a function of the held fill beat's
  grant; a `fill_ready` from a register is the next RTL step.
- Top sign-off: the recorded run (`runs/signoff.csv`) leaves slack,
  electrical, clocks (217.0 ps of clock-pin slew at TT on 622 pins, old
  tree), mutants and levels open. In shift mode setup passes; hold misses at `scan_out[31]`
  (-0.201 ns at SS) and `scan_in[17]` (-52 ps).
- Top clock tree: sign-off read 159.1 ps of clock-pin slew at TT on the
  first routed top (limit 60), and the project's check read core_clk skew
  of 108.4 ps across both levels on the final top of 22c392a (limit 100).
  The tree script now places leaf buffers and far-load copies at the middle
  of their loads and gives the lanes their own root buffer (648ca2e to
  1e0bcea). On the placed top of 22c392a with global routes this gave
  49.2 ps worst slew at TT, about 86.8 ps of spread across both levels and a
  latest late arrival of 558.3 ps; the top of run record 07 was built with
  the tree script from before these changes, and no routed top has this
  tree yet.
- Top shift mode: the shift constraints hold `core_rst_n` and `hrst_n`
  high, as the tester does while it shifts, and bound the AHB request fields
  into core_clk as the functional constraints do (5ff9159). The top's ECO
  gives the AHB outputs and `scan_out` a minimum output delay 60 ps after the
  core_clk mean, so that its hold repair covers their shift-mode hold
  (4419592). In openroad sessions on the routed top of 22c392a this took the
  ports from -161.8 ps to +1.7 ps of shift hold at FF, with 538 hold
  buffers; no sign-off run has judged either change yet.
- Lane slew: 7 pins of the lane (ec2193c) are up to 0.3297 ns against the
  0.32 ns limit in sign-off, on the `scan_mode` port's net and a `scan_en`
  buffer net, which the functional repair sessions hold constant. Three
  attempts are in `signoff/pending` and run record 07.
- The top's mutants check catches 25 of 30 (26 needed) and 18 of 20 in
  control logic at e5c96f2 and at 930a992. The bench's ordering run now
  spends all 16 request credits in bursts, which takes the read-release
  queue to 9 entries, but no survivor was caught. The survivors and what the
  runs measured about each are in `signoff/pending`.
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
- Not done in this pass: hand-off of the top, the top's flat timing, scan
  shift, SLVT and utilization checks on a repaired routed top. RTL freeze is
  not declared.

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
