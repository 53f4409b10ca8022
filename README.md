# fpe_encoder

`fpe_encoder` is one eye's foveated downsample-and-pack link encoder of a
headset display bridge. It takes 3840 x 3840 frames at two 30-bit RGB pixels a
cycle, keeps full resolution inside the fovea around the gaze point, filters
and decimates the periphery 2:1 or 4:1 in both directions, packs the kept
pixels into 2,048-pixel packed lines and compresses each packed line into a
bit budget for the link layer. It is built in ASAP7 at 1.06 GHz as one flat
hard block with ten 256 x 128 SRAMs, and the bridge places it twice.

![Final layout of run base-11, placed cells by unit](runs/base11_units.png)

## Status

The block is delivered as three revisions: the base, and two functional
ECOs, each a scripted stage on the routed database of the revision before
it. All three carry the register port's reset mend (RTL of 452435f), so a
reset inside the capture window of an access edge neither acknowledges a
read with stale data nor repeats an access; `make reset-reach` checks it.

**Release 1.1 signs off the three revisions.** The project's rule is one
`make signoff` from a clean checkout that ends SIGNOFF PASS at every level.
Commit 7323522 did so with `SIGNOFF_FLAGS=--release` from a fresh clone
and an empty build folder (run r24, `runs/r24_release.rst`; 4 h 16 min
here): SIGNOFF PASS for the base, ECO 1 and ECO 2, with `lock`, `rebuilt`
and `record` passing in each, and every own check of each final layout
passing. The views it built are byte-equal to the committed ones, and its
figures equal those of development run base-11 (`runs/r23_skew.rst`). The
table by revision below is printed from r24, and the detailed tables name
the run of each figure. Nothing is pending in `signoff/pending`.

Release 1.0 (commit 686aedc, run r18, `runs/r18_release.rst`) was signed
off by the same rule but carries the reset hazard, and is withdrawn.

The flow takes the RTL through a clock tree that clocks every SRAM ahead of
its registers, detailed routing (0 router markers), a timing ECO of
threshold-flavour swaps on the routed database, and a split stage on the
routed database: a larger driver for each clock net over 52 ps of slew at
TT and for the net of the latest `clk_core` register while the spread is
over 28 ps, a delay cell ahead of each endpoint under its hold margin, only
the changed nets routed again around the held wires of all others, then
faster flavours on paths under 5 ps of setup at SS where hold at FF
allows; then a GDS and the hand-off views. Figures that rest on the SRAMs'
typical-only timing view, power and IR drop are estimates, and the sign-off
command's DRC judges a sample of the die's windows (below).

![New cells of ECO 1 (red) and ECO 2 (blue), run base-11](runs/eco_cells.png)

## Revisions

| Revision | Change | ID | Start | Record |
|---|---|---|---|---|
| base | none | 0x4650_0102 | the RTL | r23, r24 |
| ECO 1 | end-of-line guard in the rate controller (`eco/eco1.patch`, `eco/eco1.tcl`) | 0x4650_0112 | base's final database | r23, r24 |
| ECO 2 | sticky `GUARD` flag on the register port (`eco/eco2.patch`, `eco/eco2.tcl`) | 0x4650_0132 | ECO 1's final database | r23, r24 |

`doc/interface.rst` gives the register map of each revision and
`doc/integration.rst` what the bridge needs for each. The base's RTL,
constraints and scripts change only with a reason from a report, a review
finding or a failing test, given in the commit message.

## Targets

### Release 1.1 (run r24), by revision

Run r24, `make signoff SIGNOFF_FLAGS=--release` of commit 7323522 from a
clean checkout, printed from its sign-off reports and own-check files by
`scripts/release_table.py`.

| Target | Limit | base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) |
| Sign-off checks | all pass | 30 passed, 4 N/A | 31 passed, 3 N/A | 31 passed, 3 N/A |
| Change against the start (sign-off `frozen`) | at most 300 added, 1,000 moved | none | 36 added, 0 moved, 0 resized; 62 nets rerouted | 11 added, 0 moved, 0 resized; 30 nets rerouted |
| `clk_core` setup slack, func (ps) | >= 0 at 943 ps | +5.1 SS, +132.4 TT, +191.4 FF | +5.0 SS, +132.4 TT, +191.0 FF | +5.0 SS, +132.3 TT, +191.7 FF |
| Hold slack, func (ps) | >= 0 | +2.5 FF, +10.2 TT, +9.1 SS | +2.5 FF, +10.2 TT, +12.0 SS | +2.5 FF, +10.3 TT, +9.4 SS |
| Shift mode (ps) | >= 0 | +65.5 setup SS, +2.5 hold FF | +52.0 setup SS, +2.5 hold FF | +49.9 setup SS, +2.5 hold FF |
| `clk_core` skew, own check (ps) | 30 | 26.5 SS, 27.1 FF | 26.5 SS, 27.1 FF | 26.5 SS, 27.1 FF |
| Port registers from the mean, own check (ps) | 30 | 11.8 SS, 14.4 FF | 11.8 SS, 14.4 FF | 11.8 SS, 14.4 FF |
| Clock slew, TT (ps) | 60 | 54.3 | 54.3 | 55.7 |
| `clk_core` insertion, mean (ps) | recorded | 392.8 SS, 228.5 FF | 392.8 SS, 228.5 FF | 392.8 SS, 228.5 FF |
| Static IR drop, worst rail | 1.5% | 3.65 mV (0.58%) | 3.65 mV (0.58%) | 3.65 mV (0.58%) |
| Power on the workload, SS | recorded | 51.7 mW (30.0 SRAMs, 11.0 clock, 2.0 leakage) | 51.7 mW (30.0 SRAMs, 11.0 clock, 2.0 leakage) | 51.7 mW (30.0 SRAMs, 11.0 clock, 2.0 leakage) |
| Workload bench (worst run) | at most 1,024 cycles, 0 stalls | 1024 cycles a packed line, 0 input stalls | 1024 cycles a packed line, 0 input stalls | 1024 cycles a packed line, 0 input stalls |
| Bench coverage | 90% | 99.80% lines, 98.88% branches | 99.54% lines, 97.54% branches | 99.54% lines, 97.54% branches |
| Mutants caught | 85% of 30, 70% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 |
| Cells | about 48,000 | 55,784 synthesized, 66,910 placed | 55,615 synthesized, 66,946 placed | 55,724 synthesized, 66,957 placed |
| Die area, utilization | 52,150 to 52,160 um2 | 52,155 um2, 49.9% | 52,155 um2, 49.9% | 52,155 um2, 49.9% |
| Routing, DRC, LVS | clean | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass |
| SLVT share, own check | at most 28% | 3.5% of 66,910 | 3.5% of 66,946 | 3.5% of 66,957 |
| Scan shift, own check | 9 chains | 9 chains flush | 9 chains flush | 9 chains flush |
| Reserved M7 tracks, own check | free | pass (1,674 tracks) | pass (1,674 tracks) | pass (1,674 tracks) |
| Four-state reset check, own check | no X | pass (424 cycles) | pass (424 cycles) | pass (424 cycles) |
| Own final-layout checks | all pass | all pass | all pass | all pass |

N/A: `antenna` (the kit has no antenna rules), `levels` (one level),
`faults` (none planted) and `frozen` in the base. `record` compared each
revision's figures with `runs/signoff.csv`, recorded by run base-11, and
passed. Power and IR drop rest on the SRAMs' typical-only
model, at 3 mW a SRAM: they are estimates. DRC judges 113 of the die's 561
windows a draw. Sign-off's own clock figures for the base: port registers
within 14.4 ps of the mean (limit 47.15 ps, 5% of the period) and clock
slew 54.3 ps at TT (limit 60).

### The base in detail

Run base-11 unless a row names another run. Release 1.1 (r24) rebuilt it
from a clean checkout: its views are byte-equal to base-11's, and every
figure that the table above shares with this one is equal.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, 30 ps uncertainty | 943 ps, slack >= 0 | sign-off `slack` passes in func and shift at SS, TT and FF: worst +5.1 ps (func SS, `u_rate_controller.pack_position[28]` to `u_bit_packer.g_entry[4].entry_data[6]/D`), +132.4 ps (func TT), +191.4 ps (func FF) | 84a6e5a, base-11 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | sign-off `slack` passes in both modes at every corner: worst +2.5 ps (FF, `scan_in[8]` to `u_reg_port.wdata_hold[7]/SI`), +10.2 ps (TT), +9.1 ps (SS) | 84a6e5a, base-11 |
| `clk_reg`, scan shift | 8 ns, 5 ns | sign-off `slack` passes in shift mode: setup +65.5 ps at SS, hold as in func | 84a6e5a, base-11 |
| Port budgets (380, 425, 470 ps, 3.2 ns) | as the specification | in the SDC from the mean clock arrival; sign-off `sdc` passes | 84a6e5a, base-11 |
| Throughput, `packed_line_cycles` | at most 1,024 | 1,024, over whole packed lines of all-fovea frames, so no margin | sign-off `bench`, base-11 |
| Input stalls, `input_stall_cycles` | 0 | 0 | sign-off `bench`, base-11 |
| Latency from a block's last read address to its last word | at most 11 cycles | worst 11 cycles over the twelve bench runs, measured by a checker bound into the RTL from each block's real last read address to its word on `enc_data` (`make latency-check`, in CI); an RTL assertion holds in every bench run too | `make test` in a fresh clone of 6a314a9 (RTL of 452435f) |
| Rate-control loop | at most 4 cycles | 1 cycle, held by an RTL assertion in every bench run | sign-off `bench`, base-11 |
| Cells | about 48,000 | 55,784 at synthesis with `NUM_QUANTIZERS` = 2; 66,910 placed | 84a6e5a, base-11 |
| Utilization at the first floorplan | 46% | 46.54% | 84a6e5a, base-11 own floorplan check |
| Outline | 2:1, long side east-west | core 317.952 x 159.030 um, die 321.408 x 162.270 um | 84a6e5a, base-11 |
| SLVT share | at most 28% of cells | 3.5% of 66,910 cells (2,361) | 84a6e5a, base-11 |
| Pins | pixel west, output east, register and gaze south, none north | own floorplan check passes | 84a6e5a, base-11 |
| Layers | signals M1 to M7, every third M7 track kept free, power M8/M9 | in the final GDS no M7 shape lies within spacing of the 1,674 reserved tracks (`make m7-tracks`) | 84a6e5a, base-11 |
| Full scan, clock gating | every flop, 9 chains | 12,983 scan flops in 8 + 1 chains (1,607 to 1,608 and 121); all 9 chains flush in the own shift simulation of the final netlist | 84a6e5a, base-11 |
| Static IR drop | 1.5% per rail (the block's half of 3%) | VDD 3.65 mV (0.58%), VSS 3.56 mV (0.57%); sign-off `ir` passes (estimate: SRAMs typical-only, 3 mW each) | 84a6e5a, base-11 |
| Power on the workload bench | no limit; recorded | 51.7 mW at SS, func: 30.0 mW in the SRAMs (estimate, typical-only model), 11.0 mW clock network, 2.0 mW leakage | 84a6e5a, base-11 |
| Clock skew, port registers | 30 ps | clk_core 26.5 ps SS, 27.1 ps FF; port registers within 11.8 ps SS, 14.4 ps FF of the mean; clk_reg 6.8 ps SS, 5.0 ps FF (own clock report, extracted wires) | 84a6e5a, base-11 |
| SRAM clock lead | about 60 ps ahead of their registers (plan), so that the SRAM inputs need no hold buffers | 84.8 to 128.6 ps at SS, 48.5 to 76.5 ps at FF on the final database (own clock report); the spread is wider than the plan's single figure (open items) | 84a6e5a, base-11 |
| DRC, LVS, antennas | clean | sign-off `drc` passes on the 113 of 561 windows that it samples; `lvs` and `routing` pass (SRAMs as black boxes); `antenna` is N/A, the kit has no antenna rules; 0 detailed-router markers | 84a6e5a, base-11 |
| Slew | 0.32 ns | sign-off `electrical` passes in both modes at every corner: worst 307.5 ps at SS (`_63683_/A1`) | 84a6e5a, base-11 |
| Line and branch coverage | 90% | 99.8% lines, 98.9% branches | sign-off `coverage`, base-11 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; none of the four survivors changes an output in 5.2 million core cycles (`make survivors`, 31c3c95) | sign-off `mutants`, base-11 |

Figures that rest on the SRAMs' typical-only timing view are estimates.
`runs/README.rst` has every run and its record.

## Using it

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges everything the project builds), Verilator 5, Yosys with
`read_slang`, OpenROAD, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI test (22 to 39 minutes here): model self-checks, committed cases against the generator, the latency and rate-loop assertions tripped by broken RTL copies (`make assertion-bad`), the latency checker on every bench run and its broken copies (`make latency-check`), the reset-reach check on the RTL and its broken copies (`make reset-reach`), sign-off of lock, design, bench, coverage and mutants, synthesis to placement, floorplan check with its bad cases, and early sign-off on the placed database |
| `make bench` | the twelve top-level bench runs on the RTL (`RUNS="workload bitpos"` for some) |
| `make unit` | unit testbenches of the front end, back end and control units |
| `make place FLOW_RUN=base` | synthesis, floorplan, power grid, scan and placement, one checkpoint a stage |
| `make cts global-route route eco split finish views` | clock tree (the tree in one session, `6_tree.odb`; then in another the scan chains ordered by clock leaf, `6_scan_chains.txt`, and timing repair with hold margins by path kind, `flow/hold_margins.tcl`), global route with one repair, detailed routing (at `FLOW_ROUTE_THREADS`, 12, and alone on the machine: about 35 GB), timing ECO on the routed database (threshold-flavour swaps only, one corner a session), split of any net still over its slew limit, a larger driver for any clock net with a clock pin over 52 ps at TT and for the net of the latest `clk_core` register while the spread at SS or FF is over 28 ps, and a delay cell ahead of each endpoint under its hold margin (10 ps, 3 ps on scan-in links; new and resized cells, and only the changed nets routed again around the held wires of all others), then faster flavours on paths under 5 ps of setup at SS where the cell keeps 20 ps of hold at FF, fill with the power grid's via-stack rework and GDS, and hand-off views with SS, TT and FF timing models, one checkpoint a stage (`FLOW_ECO=0` keeps the routed database as it is) |
| `make hold-survey FLOW_RUN=base CHECK_STAGE=8_final` | hold and delay cells by master, ahead of scan inputs or data pins, and each scan-in link's clock arrivals and hold slack with and without its cells, at FF and SS (a measurement) |
| `make unit-image FLOW_RUN=base` | the layout picture: placed cells by unit, SRAMs outlined and named |
| `make survivors` | the sign-off's four surviving mutants against the RTL at every output and clock edge, with a control that must differ (about 6 minutes) |
| `make signoff` | every base stage from a clean checkout to the views, then `scripts/signoff_all.sh`: the sign-off command on the base, ECO 1 built on the base's final database and ECO 2 on ECO 1's, each signed off (one sign-off command at a time) and each final layout's own checks with the base's bad cases; fails if any part fails. `SIGNOFF_FLAGS=--release` adds the release bars (4 h 16 min in run r24) |
| `make eco1-layout`, `make eco2-layout` | a functional ECO on the routed database before it: the patched RTL's synthesis for the equivalence check, the ECO stage (`flow/functional_eco.tcl` with its table in `eco/`), fill, GDS and views in `build/flow/eco1` or `eco2` |
| `make port-delays FLOW_RUN=base` (or `eco1`, `eco2`) | each mode's hand-off SDC with the port delays that the sign-off helper resolves to, at SS, TT and FF, each checked against the block's SDC (`make port-delays-bad` shows the check failing) |
| `make cases` | regenerates `tests/cases` from the reference model |

`.ci/run` installs what is missing and calls `make test`. `build/` holds every
generated file.

## RTL

The RTL was frozen at commit 1771487 and has changed since only for the
register port's reset hazard (452435f; `runs/r20_reset_reach.rst`). Its
netlist has 55,784 cells at synthesis with `NUM_QUANTIZERS` = 2, and on run
base-11's final layout it passes sign-off's `size`, `structure`, `equiv`,
`rtl`, `crossings` and `gatesim`; the bench, coverage and mutants run in CI
as well. At 46% utilization it makes a core of 317.952 x 159.030 um and a
die of 321.408 x 162.270 um, 52,155 um2. An RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message.

## Where things are

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | bit-exact reference model, decoder, case generator |
| `tb/` | top-level testbench and simulation models of the kit cells |
| `tests/` | model self-checks, generated cases, unit testbenches, own checks' bad cases |
| `constraints/` | SDC for func and shift mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks: floorplan, clock tree, SLVT share, scan shift, reset X check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `eco/` | the functional ECOs: RTL patches, ECO stage tables, patch modules, their bad cases |
| `views/` | the committed hand-off abstract and SS, TT and FF timing models of each revision |
| `runs/` | run table, run records, layout pictures |

## Open items

- The split stage and the ECO stages route their changed nets with every
  other net held as special wires. The router's own count in that view
  misses corner-spacing markers against held nets, so a check session looks
  at the changed nets' regions again and routes the other net of each such
  marker in a new round (up to four in the split, six in an ECO). Base-11's
  split needed three rounds, and ECO 1 and ECO 2 three and five. Nothing shows
  that the rounds always converge: on run base-5 they did not (r19), and the
  ECO trial of r15 still had two pairs after its sixth round. The same check
  over a wider region reports markers that involve no changed net, which
  neither the router's end-of-route count nor sign-off's `routing` lists;
  where they come from was not found (r11). `make split-check-bad` shows
  the check sending a shorted neighbour into a new round and stopping at
  the last.
- Sign-off's `drc` samples 113 of the die's 561 windows a draw. Three more
  draws passed on the layouts of runs base-3 and base-4 (r11, r14); on
  base-11 only the main draw ran, and the rest of the die was not checked
  in full.
- Setup at SS is thin: +5.1, +5.0 and +5.0 ps on the base, ECO 1 and ECO 2
  in sign-off. The split stage's setup step swaps flavours to 5 ps
  after its own changes, and it and the split's report read the parasitics
  before the SDC, as sign-off does. The timing ECO and the split's other
  sessions still read the SDC first, so the register from which the port
  budgets count is picked on arrivals without the extracted wires; on run
  base-9 that read +7.4 ps on a port path where sign-off read +0.04.
- Hold margins are the flow's own: 10 ps on data paths and 3 ps on scan-in
  links, since flat timing of the bridge can read hold inside a block a few
  picoseconds worse than the block alone. Base-11 ends with one scan-in
  link under its margin, `scan_in[8]` to `u_reg_port.wdata_hold[7]/SI` at
  +2.5 ps at FF: the split's hold steps read +3.3 ps there (SDC first), and
  they time the timing ECO's database, without the clock drivers that the
  same stage resizes.
- `clk_core` skew: the tree stage balances on placement estimates, which
  know none of the global routes' detours, and after routing base-9's
  arrivals spread over 56.4 ps at SS and 45.2 ps at FF; the timing ECO's
  flavour swaps and the split's skew step take that to 26.5 and 27.1 ps.
  The skew step sizes on the old routes (2 ps of margin) and moves the
  clocks of whole leaves: on base-11 it took 15 ps of setup from the gaze
  port registers, which the setup step gave back with faster hold buffers.
- Clock slew at TT: the split's clock step sizes a driver on an estimate
  from the old routes (run base-10's leaf 10 came out 3.5 ps slower than its
  estimate), with 8 ps kept below sign-off's 60 ps. Nothing checks TT clock
  slew after the functional ECOs but sign-off.
- Power grid: pdngen's M5-M8 stacks break M6.W.2 and V7.M7.EN.1, and the
  finish stage reworks them (`flow/grid_stacks.tcl`, checked by `make
  grid-stacks`). Drawing them right in `flow/pdn.tcl` would take the flow
  again from the grid.
- SRAM clock lead: the plan puts the SRAM clock pins about 60 ps ahead of
  their registers. On base-11's final database they lead by 84.8 to 128.6
  ps at SS and 48.5 to 76.5 ps at FF; the tree stage sets the lead at FF
  with a feed buffer, repeaters and a driver at each pin, and the leads grow
  unevenly between SRAMs from the placement estimates to the routed wires.
  Mending them near the pins after routing was tried on base-3 and cannot
  lift the FF lead of every SRAM (r12). Setup into the SRAMs passes
  sign-off at SS.
- Detailed routing takes about 2 h 20 min at 12 threads and 36 GB (run
  base-9), so only one can run at a time here. Its first iteration leaves
  about 20,000 markers (base-9: 20,495), taken to 0 by the sixth; why the
  first leaves so many was not found.
- Sign-off's `rtl` check, the final netlist against the RTL, passes but is
  not a full proof: on base-11 19 of its 42,036 compare points rest on
  20,000 random cycles (among them `u_line_packer.push_word_info[0]` and
  `u_rate_controller.allowance_fill[11:10]`), on ECO 1 18 of 42,060 and on ECO 2 18 of 42,049.
  Synthesis folds the line packer's `hold_info[0]`, an unreset register
  that only ever loads 1, into the constant 1, and the configurations list
  it under `[[retimed]]`. Its `equiv` check, the final netlist against the
  synthesised one, passes as a proof. Both compare with `scan_en` and
  `scan_mode` at 0, so the scan logic is checked only by the own
  scan-shift simulation.
- The base layout has no spare gates or flops. The functional ECOs place
  new cells instead, which the requirements allow (up to 300 new instances
  each), on sites that only filler cells held, so no base cell moves; each
  new cell's nets are routed again around the held wires of all others.
- The reset-reach check (`make reset-reach`) is structural: it finds
  registers that keep their state through a reset and see that reset
  through logic alone, on a generic netlist of the RTL. It does not model
  the capture window, and takes a register that samples the reset as one
  value at each edge once it has resolved. Registers of the datapath whose
  clock gates open during reset (for example `port_free | rst`) are loaded
  at every edge of the reset and are not counted.
- The block has one level, so flat timing across a hierarchy has nothing to
  judge.
- The RTL's latency assertion takes a block's last read address to be five
  cycles before the bit packer's merge, so a stage added ahead of the merge
  does not trip it (a register on the compressor's read data passes the
  bench). `make latency-check`, in CI, binds an own checker into the RTL that
  starts each block at the odd pack-buffer SRAM's read of its last word,
  finds its last code bit by decoding `enc_data`, and catches that stage and
  a stage after the merge. Blocks that meet output back-pressure are not
  checked, as the specification's count assumes `enc_ready` high. It runs on
  the RTL only, not on the netlist.
- Four control mutants survive the bench: the compressor's frame-tag flop
  toggling between line takes (every reader samples it an even number of
  cycles later), the row filter's valid left unreset for the one cycle that
  the line store's own reset masks, and two clock-gate enables that only
  open a bank more often (the row filter's rows gate and the zone map's
  beat-3 gate). `make survivors` records every output on every clock edge
  of the RTL and of each survivor over the twelve bench runs from three
  start states and 100 random-harness seeds (5.2 million core cycles), and finds no difference for any of the four (commit 31c3c95); a control mutant differs in 99 of 136 runs. Since no
  port showed them in those runs, a bench test at the ports has nothing to
  check, and the documents do not specify the internal behaviour that they
  change. They stay listed here.
