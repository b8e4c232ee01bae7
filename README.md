# Muang-CXL

Muang-CXL (`muang_cxl`) is the CXL.mem type-3 target port of an emulator
interface chip, built as one flat ASAP7 block at 1.0 GHz on the link clock.
Requests arrive as 68-byte flits on the north edge and are served from a
32 KB two-way write-through line cache or, on a miss, from workstation memory
over a 256-bit AXI4 port on the south edge, which runs on an asynchronous
1.0 GHz host clock. Responses leave in request order as flits on the north
edge, protected by a CRC and a 64-flit retry buffer. A 512-bit trace bus
crosses the block from west to east in exactly two cycles, and a byte-wide
register ring on its own clock configures it. The block holds 13 fakeram
macros and about 86,000 synthesised cells.

![Placed layout of run 16, drawn by flow/layout_image.py](runs/layout.png)

## Status

The block is **not signed off**. The last whole `signoff run` is run 13a
(verdict SIGNOFF FAIL), on run 12c's layout, made with first-look settings
(overflow left after ten global-route passes, no repair on global-route
parasitics). That layout passed DRC (nothing beyond the kit's stock
markers), LVS, antenna, equivalence with the synthesised netlist, gatesim,
power, macros and the grid check. It missed setup by 0.204 ns and hold by
0.046 ns, static drop (7.4% VDD, 9.2% VSS), slew (1,891 pins, the worst on
`test_mode`'s unbuffered logic), the clock ports' buffers, one M2 spacing
rule, and the `rtl` check's register pairing; the constraint audit timed
out. The flow has since drawn a denser M8 and M9 mesh (1.6% and 2.0% drop
when redrawn on that database), buffered the clock ports, repaired
`test_mode`'s nets, put every inner clock net on a wide rule, and gained an
eco stage that repairs on extracted parasitics; the RTL keeps the tracker's
link tables packed, so that synthesis keeps their register names.

Run 14 rebuilt the block from an empty build folder with these changes,
through global route. Sign-off's `rtl`, `equiv`, `structure` and
`crossings` checks passed on its clock-tree database (not a whole run). Its
timing was worse than run 12c's: -0.111 ns at placement and -0.282 ns at
global route, on the tracker's pick path, with overflow 502 (312 gcells)
after five passes. Its detailed routing was stopped after the first pass
(66,238 violations), so no database with the changes above has been
through a whole sign-off run. The congested gcells lie where the
horizontal traffic over the data field, about 1,100 to 1,350 nets across
each macro column with only M6 free over the macros, meets the macros'
edges.

Run 15a rebuilt the block again to global route with one RTL change that
run 14's timing called for: the tracker forms its pick for both values of
the late `engine_start` and chooses at the end (commit 2e2b97d). Global
route came to -0.097 ns with overflow 336 (225 gcells), most of it at the
completion store's top corners. Run 15b, a measurement only, moved the
trace bus out of the data field, which the requirements do not allow.
Both were placed in a core of 279.34 x 209.52 um, since the floorplan
stage then sized the core from each synthesis; it now keeps the outline
fixed at freeze.

Run 16 (flow of commit 0fa0ff3, RTL of 2e2b97d, frozen outline) raised the
data field by 4.32 um, which widens the gap between it and the completion
store, the only way on every layer between the core's centre and its
southern corners, from 7.2 to 11.5 um. Its global route ended without
overflow after nine passes, with -0.058 ns of setup slack and -0.018 ns of
hold slack on global-route parasitics. Its detailed routing came down to
668 violations after fourteen passes but by only about 5% a pass, and was
stopped, since at that rate it would not have ended in the time left for
sign-off. A five-pass route of the same global route left 1,945
violations, 1,802 of them the kit's rect-only rule, nearly all on the
double-width clock wire on M4 and M5. That database went through fill
and GDS without the eco stage, and sign-off's timing, layout and deck
checks were run on it with `--only` (not a whole run): setup -0.094 ns,
hold -0.041 ns at FF, 459 slew pins, and DRC and LVS failures from the
same clock wire (run 16's record). The clock rule keeps default width on
M4 and M5 since commit 9885167, and the clock port buffers are tied to
their supplies since 3380f3b; neither has been through the flow yet.

The clock trees miss their insertion and skew limits in every setting
tried. One `make signoff` from a clean checkout has not yet run in one
piece. Every miss stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit 216be0a. A later change to
`rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit message. Since freeze: c06b9fe packs two tracker
tables (sign-off's `rtl` check, run 13a) and 2e2b97d chooses the pick late
(run 14's timing report). The outline at freeze is a core of
278.64 x 208.98 um (0.531 at the floorplan) in a die of 280.80 x 211.14 um,
59,288 um2.

The table gives the specification's targets against the latest measured
figures, with the run that made each one. Bench and function figures come
from the whole sign-off run 13a (signoff 1.6d, configuration of commit
2420fe6, RTL of 216be0a), which also gave the routed figures of run 12c's
database (flow of commit d4e5d81). Runs 08 and 12c give the placement and
clock-tree figures, run 13b (flow of commit e293b87) the rebuilt clock
tree, and run 14 (flow of commit cfaa178, RTL of c06b9fe) the clean
rebuild's clock-tree and global-route figures, and run 15a (RTL of
2e2b97d, same flow) the latest. Figures that rest on the fakeram views are estimates, because those
views have typical timing only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read-hit stream | at least 1000 flits per 1000 cycles | 1000 | bench, workload |
| Read-hit latency | at most 13 link cycles | 13 (slot 3; slot 0 takes 10) | bench, workload |
| Bench runs | all pass | 12 of 12, test-mode bench 2 of 2 | signoff bench |
| Mutants, main bench alone | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 95% (19 of 20) | signoff mutants |
| Coverage, main bench alone | 90% lines and branches | 99.8% lines, 99.4% branches | signoff coverage |
| Setup at SS, func, 1.0 GHz | slack at least 0 | -0.204 ns routed, 1,184 endpoints (sign-off, no repair after routing); the eco stage repaired it to -0.021 ns on the same parasitics, with placement estimates for the nets it changed, before routing them; run 14 rebuilt: -0.143 ns at its clock-tree stage and -0.282 ns at global route (estimates), the worst on the tracker's pick path; run 15a with the late pick: -0.016 ns placed, -0.049 ns at its clock-tree stage, -0.097 ns at global route (estimates); run 16: -0.017, -0.026 and -0.058 ns | runs 13a, 14, 15a, 16 |
| Trial placement | WNS no worse than -0.050 ns | -0.004 ns, TNS -0.048 ns | run 08 |
| Hold | slack at least 0 | -0.046 ns routed at FF, 1,576 endpoints (sign-off); the eco stage's 972 hold buffers left none, on the same terms, before its routing crashed | run 13a |
| Clock insertion delay | at most 350 ps | 513.4 ps clk_link, 400.3 ps clk_host on run 12c's routed and extracted database (421.9 and 339.9 ps estimated at its clock-tree stage); 387.5 and 372.2 ps estimated with trees on the root nets (run 13b); `make clock-report`; run 14: 398.1 ps clk_link, 337.2 ps clk_host estimated at its clock-tree stage; run 15a: 392.6 and 396.1 ps; run 16: 396.7 and 338.5 ps | runs 13a, 13b, 14, 15a, 16 |
| Skew per fast domain | at most 80 ps | 159.3 ps clk_link, 88.7 ps clk_host routed (89.3 and 55.6 ps estimated); 116.3 and 160.6 ps estimated in run 13b; run 14: 100.0 and 97.4 ps estimated; run 15a: 97.9 and 178.2 ps; run 16: 114.2 and 117.6 ps | runs 13a, 13b, 14, 15a, 16 |
| SLVT share | at most 25% of cells | 6.9% of 105,705 cells (run 12c); 6.4% of 104,989 (run 13b); 7.2% of 105,749 (run 14) | runs 12c, 13b, 14 |
| Static IR drop | at most 3% per rail | 7.4% VDD, 9.2% VSS (sign-off, old mesh); 1.6% and 2.0% with the mesh of `flow/grid.tcl` redrawn on the same database and analysed as sign-off does, not a sign-off run | run 13a |
| Cells | about 50,000 planned, ceiling 100,000 | 86,140 synthesised, 103,276 placed (with 9,311 taps) | run 12c |
| Outline | 4:3, 53% at the floorplan | core 278.64 x 208.98 um, 0.531; die 280.80 x 211.14 um, 59,288 um2 | run 08 |
| Routing | M1 to M7, no overflow, DRC clean | global route on M2 to M7 leaves 83 congested gcells (overflow 156) after ten passes (100 and 180 in run 13b); sign-off: 1 M2 spacing violation in the routing check, DRC deck clean beyond the kit's stock markers, LVS and antenna pass; run 14: overflow 502 on 312 gcells after five passes; its detailed route was stopped after the first pass; run 15a: overflow 336 on 225 gcells after five passes; run 16: no overflow after nine passes | runs 12c, 13a, 14, 15a, 16 |
| Setup and hold in shift and capture | met | capture: setup -0.204 ns, hold -0.046 ns (as func); shift: setup +0.631 ns, hold -0.043 ns at SS from scan_in[12]; the constraint audit (sdc, constrained, exceptions) timed out after 60 minutes | run 13a |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) with Yosys and
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`. `make model`
needs Debian's `rumur` package and gcc.

## Use

The test command, run by `.ci/run` on every landing:

    make ci

It runs `signoff run signoff/muang_cxl.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and the floorplan and
scan check.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL (Verilator) |
| `make test-modes` | the test-mode bench (shift, capture, reset bypass) |
| `make model` | the Murphi models and the reference model's self-test |
| `make synth`, `make floorplan`, `make place` | synthesis and the front-end stages |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the back-end stages |
| `make layout-image`, `make layout-image-final` | pictures of the placed and the routed layout |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout, then `signoff run` and the own checks |

Each stage saves its database under `build/flow/` and runs again only when
the content of one of its inputs or settings changes. `THREADS` (default 8)
pins the thread count. Global routing fails on overflow. For a first look
at a layout, `ROUTE_ALLOW_OVERFLOW=1` lets detailed routing go on after
`ROUTE_CONGESTION_ITERATIONS` passes, `ROUTE_REPAIR=0` skips repair on
global-route parasitics and `DROUTE_END_ITER` brings the last detailed
routing pass forward. Such a run is not a sign-off run. After detailed
routing, `make eco` repairs slew, setup and hold on parasitics extracted
from the wires and routes the changed nets again (its routing step has
not yet finished a run: it crashed in run 13a, and a second try was lost
with its session); `ECO=0` takes the routed database to the final stage
without it. The final stage draws the power grid again from
`flow/grid.tcl` and adds fill. `CTS_ROOT_NETS=0` builds the clock trees
from the constraints' roots instead of the three root nets.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the macro models |
| `tests/` | the test-mode bench, the clock-controller, four-state and scan-shift simulations |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | own checks: floorplan and scan, clock insertion, skew and SLVT share |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records and the layout picture |

## Own checks

These scripts cover what `signoff` does not measure. Each fails on a
missing input or an unparsed line, and each was seen to fail once on a bad
input, as its run record says.

| Check | Command | Last result |
|---|---|---|
| Clock controllers: exactly two capture pulses one period apart, in both domains | `tests/clock_controller/run.sh` | pass |
| Four-state reset: no control output unknown after reset, first read answered | `tests/four_state/run.sh` | pass (run 04) |
| Scan shift through every chain of the netlist | `make scan-shift` | pass on run 12c's final netlist: 16 chains, 214,160 bits (run 13a) |
| Insertion delay, skew, SLVT share, utilisation | `make clock-report` | fail: insertion and skew in both fast domains on run 12c's routed database (run 13a) |
| Floorplan and scan targets, chains from scan_in to scan_out | `make check-floorplan` | pass on the placed database (CI) and on run 12c's stitched and clock-tree databases |
| Bump feed points for the drop analysis | `scripts/power_sources.tcl` writes `signoff/power_sources.toml` | generated from the grid of `flow/grid.tcl` (run 13b's grid stage) |
