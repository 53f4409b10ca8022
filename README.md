# fpe_encoder

`fpe_encoder` is one eye's foveated downsample-and-pack link encoder of a
headset display bridge. It takes 3840 x 3840 frames at two 30-bit RGB pixels a
cycle, keeps full resolution inside the fovea around the gaze point, filters
and decimates the periphery 2:1 or 4:1 in both directions, packs the kept
pixels into 2,048-pixel packed lines and compresses each packed line into a
bit budget for the link layer. It is built in ASAP7 at 1.06 GHz as one flat
hard block with ten 256 x 128 SRAMs, and the bridge places it twice.

![Final layout of run base-10, placed cells by unit](runs/base10_units.png)

Release 1.0 holds three revisions of the block, the frozen base and the two
functional ECOs on its routed database, and each is **signed off**: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the release
commit built all three and ended SIGNOFF PASS for each, with every own check
of each final layout passing (release section below). Its flow takes the
RTL through a clock tree that clocks every SRAM ahead of
its registers, detailed routing (0 router markers), an ECO stage of
threshold-flavour swaps on the routed database, a split stage that shares
the one net left over its slew limit among new buffers, puts a delay cell
ahead of each endpoint with less than 10 ps of hold and routes only the
changed nets again, and on to a GDS and the hand-off views. Each functional
ECO is a scripted stage on the routed database of the revision before it.
Figures that rest on the SRAMs' typical-only timing view, power and IR drop
are estimates, and the sign-off command's DRC judges a sample of the die's
windows (below).

Release 1.0 carries a reset hazard in the register port: a reset that
arrives inside the capture window of an access edge can acknowledge a read
with the previous read's data, or repeat the previous access. The RTL is
mended at 452435f, in all three revisions (the ECO patches apply to the
mended files as they stand), and `make reset-reach` checks it (below). Run
base-10 (74ed6b4) laid out the mended design, and `make signoff
SIGNOFF_FLAGS=--record` ended SIGNOFF PASS for the base, ECO 1 and ECO 2;
its views are committed (3bfd7cb) and its figures are in the table of
run base-10 below (`runs/r22_clock_slew.rst`). Its own clock report reads
32.0 ps of `clk_core` skew at FF against 30 (listed in `signoff/pending`),
and no clean-checkout `--release` run of it has been made yet, so release
1.0 remains the released set.

![New cells of ECO 1 (red) and ECO 2 (blue), release run r18](runs/eco_cells.png)

## Revisions and freeze

Release 1.0's base revision was frozen at the RTL of 1771487 and the
scripts and constraints of 86cbcc1, and its final database, as make builds
it, was the start of ECO 1. Since then the RTL has changed once, for the
register port's reset hazard (f584442, then 452435f after run base-7's
crossings check), and the flow for the scan-path hold cells (r19) and for
run base-7's setup and clock slew misses (4fbd4cf), for run base-8's
long clock-tree nets (a3df27a), and for run base-9's clock slew at TT
(74ed6b4). The base's RTL,
constraints and scripts change only with a reason from a report, a review
finding or a failing test.

| Revision | Change | ID | Start | Record |
|---|---|---|---|---|
| base | none | 0x4650_0102 | the RTL | r14, r15, r18; base-10: r22 |
| ECO 1 | end-of-line guard in the rate controller (`eco/eco1.patch`, `eco/eco1.tcl`) | 0x4650_0112 | base's final database | r16, r18; base-10: r22 |
| ECO 2 | sticky `GUARD` flag on the register port (`eco/eco2.patch`, `eco/eco2.tcl`) | 0x4650_0132 | ECO 1's final database | r17, r18; base-10: r22 |

`doc/interface.rst` gives the register map of each revision and
`doc/integration.rst` what the bridge needs for each.

## Release 1.0

Release commit: **686aedc**. A fresh clone of it, with an empty build
folder and the lock folder beside it, ran `make signoff
SIGNOFF_FLAGS=--release` in 5 h 21 min with exit status 0 (run r18,
`runs/r18_release.rst`):

    SIGNOFF PASS fpe_encoder: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fpe_encoder_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fpe_encoder_eco2: 31 passed; not applicable: antenna, levels, faults

Each of the three is a `signoff run --release`, and every own check of
each final layout and every bad case of the base passed. The figures in
the table below are that run's. Later commits add only the hand-off's
resolved port-delay files (`make port-delays`, written from this run's
final databases), the ECO picture and documents; no stage of the layout
changed after 686aedc.

## Release 1.1 (in progress)

Release 1.1 is to sign off the three revisions again with the register
port's reset hazard mended and the scan-path hold cells removed at their
cause; release 1.0 above stays the released set until a clean checkout of
release 1.1 has passed `make signoff SIGNOFF_FLAGS=--release`. On release 1.0's final base, 8,005 hold and delay cells
(807.6 um2, 10.9% of the placed cells) stand in the base, 7,249 of them
ahead of scan inputs only: the chains were stitched by location before the
tree, so 77% of their links join flops on different clock leaf nets, where
the derates on the two branches (19 ps at the median at FF) put most links
under the tree stage's 15 ps repair margin (`runs/r19_scan_hold.rst`). The
flow now orders each chain by clock leaf once the tree is built, repairs
scan-in links to 5 ps (3 ps after routing) and data paths to 15 ps (10 ps),
as the specification's Hold margins section derives, takes the placement's
ideal-clock hold buffers out before the tree-stage repair, and repairs slew
at global route with `scan_en` free and 10% margins. Run base-7 (commit
f584442, the first form of the reset fix) took this flow through detailed
routing (1 h 52 min, 12,757 markers after the first iteration), the split
stage (whose route rounds converged in four) and sign-off, with the ECOs on
its final database. Its base holds 612 hold and delay cells (62.0 um2; 198
ahead of scan inputs, 414 ahead of data pins), 66,773 placed cells and
10,913.8 um2 of cells, against release 1.0's 8,005 cells (807.6 um2), 73,764
and 11,678.4. It failed sign-off on crossings (the fix tapped the reset
synchronizers' first stages), setup at SS (-16.2 ps, from the split stage's
delay cells), clock slew at TT (66.2 ps, from the clock balance) and the
committed views; its own clock report read 39.7 ps of `clk_core` skew at SS
(29.2 ps at FF). The first three are fixed (452435f, 4fbd4cf), and the SS skew
is open (33.0 ps with the balance of c8b1c1e on base-7's routed database). Run base-8 of 4fbd4cf (the RTL of 452435f) reached global route with
setup -0.6 ps but hold -39.0 ps at FF on a port register
(`u_bit_packer.enc_data[60]`, from `enc_ready`) whose clock leaf came out
103 ps slow, and was stopped. The cause (`runs/r21_tree_reach.rst`): the
free registers' tree, which clocks the port registers, drives its leaves
from long star nets whose global routes detour along the crowded band under
the SRAMs, and its east-edge leaves came 45 ps later on global-route
parasitics than on the placement estimate. Of four attempts judged at global
route on base-8's placement, a repeater for each far cluster of a long tree
net's sinks (a3df27a, 45 um reach) repaired hold there; a 30 um reach, a
clock balance by flavour swaps on global-route parasitics, and clock layers
M5 to M7 or M6 to M7 did not.

Run base-9 took a3df27a through sign-off of the base: routing in 2 h 22 min
(20,495 markers after the first iteration, 0 at the end), setup +0.04 ps at
SS and hold +2.5 ps at FF in sign-off, port registers within 21.0 ps of the
mean, 66,910 placed cells, 833 hold and delay cells, 51.7 mW on the workload
at SS and 0.58% IR drop. Sign-off failed on clock slew at TT (64.4 ps on four
pins of `clkbuf_leaf_23_clk_core_regs`, a BUFx8 with 33 loads that the
balance had made faster) and on `rebuilt` (above); its own clock report read 27.2
ps of skew at SS and 32.0 ps at FF. ECO 1's layout ran on its final
database (36 cells added, `frozen` passes) and its sign-off failed on the
same clock slew only; ECO 2's layout stopped in its first route round on a
new flop placed under another net's M2 wire, which the placement did not
see. The placement now reads every net's wires on the cleared layers, with
the router's patches, as the route round's check does (6a3cf6a); with it,
ECO 2's layout on base-9 routed in three rounds (setup +5.0 ps at SS, hold
+3.3 ps at FF in the flow).

Run base-10 took base-9's routed database, whose stages 74ed6b4 leaves
unchanged, through a split stage that now times the clock pins at TT and
gives each clock net with a pin over 52 ps a larger driver in its own
flavour, placed again near its old place, with both of its nets routed
again around the held wires (`runs/r22_clock_slew.rst`). Base-9's three
slowest leaves went from BUFx8 to BUFx12f, BUFx12 and BUFx24, and the worst
clock pin at TT from 64.4 to 54.1 ps (55.7 ps on ECO 2, whose new flop joins
that leaf). With the views of this build committed (3bfd7cb), `make signoff
SIGNOFF_FLAGS=--record` ended SIGNOFF PASS for the base (29 passed), ECO 1
(30) and ECO 2 (30). Setup at SS ends at +1.2, +0.2 and +0.5 ps, on the
`enc_ready` port path that base-9 ended on (+0.04 ps there), and hold at FF
at +2.5 ps. The flow had read that port path 7 ps better than sign-off,
because its sessions read the SDC before the SPEF (open items). The own
checks pass on all three but the `clk_core` skew at FF (32.0 ps). A second
clone with base-9's stages to the timing ECO built the split, finish, views
and both ECO layouts again, and all twelve views came out byte-equal to the
committed ones; the earlier stages have not been rebuilt from a clean
checkout since base-9.

The locked limits changed after release 1.0: they no longer add `macro_mw`
to the SRAM model's own 3.0 mW, so power and IR drop now count each SRAM at
3 mW, as the requirements do. On run base-7's sign-off, the first under them,
the workload takes 51.6 mW at SS, 30.0 mW of it in the ten SRAMs (3.0 mW
each, an estimate from their typical-only model), and IR drop is 0.55%. The
power and IR figures of release 1.0 in the table below were made under the
old count (6 mW a SRAM).

## Targets

### Run base-10, by revision

Not yet a release: the development run of r22, commit 74ed6b4 with the
views of 3bfd7cb, `make signoff SIGNOFF_FLAGS=--record`, printed from its
sign-off reports and own-check files by `scripts/release_table.py`.

| Target | Limit | base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Sign-off checks | all pass | 29 passed, 5 N/A | 30 passed, 4 N/A | 30 passed, 4 N/A |
| Change against the start (sign-off `frozen`) | at most 300 added, 1,000 moved | none | 36 added, 0 moved, 0 resized; 62 nets rerouted | 11 added, 0 moved, 0 resized; 29 nets rerouted |
| `clk_core` setup slack, func (ps) | >= 0 at 943 ps | +1.2 SS, +132.3 TT, +191.8 FF | +0.2 SS, +132.4 TT, +191.5 FF | +0.5 SS, +132.3 TT, +191.1 FF |
| Hold slack, func (ps) | >= 0 | +2.5 FF, +10.2 TT, +9.8 SS | +2.5 FF, +10.2 TT, +8.8 SS | +2.5 FF, +10.3 TT, +9.1 SS |
| Shift mode (ps) | >= 0 | +65.5 setup SS, +2.5 hold FF | +52.0 setup SS, +2.5 hold FF | +49.8 setup SS, +2.5 hold FF |
| `clk_core` skew, own check (ps) | 30 | 27.2 SS, 32.0 (FAIL) FF | 27.2 SS, 32.0 (FAIL) FF | 27.2 SS, 32.0 (FAIL) FF |
| Port registers from the mean, own check (ps) | 30 | 12.5 SS, 21.0 FF | 12.5 SS, 21.0 FF | 12.5 SS, 21.0 FF |
| Clock slew, TT (ps) | 60 | 54.1 | 54.1 | 55.7 |
| `clk_core` insertion, mean (ps) | recorded | 392.9 SS, 228.5 FF | 392.9 SS, 228.5 FF | 392.9 SS, 228.5 FF |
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
| Own final-layout checks | all pass | failed: skew clk_core ff | failed: skew clk_core ff | failed: skew clk_core ff |

N/A: `antenna` (the kit has no antenna rules), `levels` (one level),
`faults` (none planted), `record` (the run recorded its figures) and
`frozen` in the base. Power and IR drop rest on the SRAMs' typical-only
model, at 3 mW a SRAM: they are estimates. DRC judges 113 of the die's 561
windows a draw. The skew at FF is the own check's 30 ps, listed in
`signoff/pending`; the sign-off command's own clock limits (port registers
within 47.15 ps of the mean, clock slew 60 ps at TT) pass.

### Release 1.0, by revision

| Target | Limit | base | ECO 1 | ECO 2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) |
| Sign-off checks | all pass | 30 passed, 4 N/A | 31 passed, 3 N/A | 31 passed, 3 N/A |
| Change against the start (sign-off `frozen`) | at most 300 added, 1,000 moved | none | 36 added, 0 moved, 0 resized; 65 nets rerouted | 11 added, 0 moved, 0 resized; 27 nets rerouted |
| `clk_core` setup slack, func (ps) | >= 0 at 943 ps | +2.8 SS, +136.7 TT, +202.5 FF | +2.7 SS, +136.4 TT, +202.5 FF | +3.4 SS, +139.0 TT, +202.5 FF |
| Hold slack, func (ps) | >= 0 | +9.8 FF, +15.0 TT, +7.2 SS | +9.7 FF, +14.7 TT, +7.0 SS | +9.6 FF, +17.3 TT, +7.6 SS |
| Shift mode (ps) | >= 0 | +108.9 setup SS, +9.8 hold FF | +107.5 setup SS, +9.7 hold FF | +106.7 setup SS, +9.6 hold FF |
| `clk_core` skew, own check (ps) | 30 | 24.9 SS, 29.3 FF | 24.9 SS, 29.3 FF | 24.9 SS, 29.4 FF |
| Port registers from the mean, own check (ps) | 30 | 10.4 SS, 19.1 FF | 10.5 SS, 19.1 FF | 10.5 SS, 19.1 FF |
| Clock slew, TT (ps) | 60 | 59.1 | 59.1 | 59.1 |
| `clk_core` insertion, mean (ps) | recorded | 383.9 SS, 222.2 FF | 383.9 SS, 222.2 FF | 383.9 SS, 222.2 FF |
| Static IR drop, worst rail | 1.5% | 3.55 mV (0.56%) | 3.55 mV (0.56%) | 3.55 mV (0.56%) |
| Power on the workload, SS | recorded | 81.1 mW (60.0 SRAMs, 10.4 clock, 1.9 leakage) | 81.1 mW (60.0 SRAMs, 10.4 clock, 1.9 leakage) | 81.2 mW (60.0 SRAMs, 10.4 clock, 1.9 leakage) |
| Workload bench (worst run) | at most 1,024 cycles, 0 stalls | 1,024 cycles a packed line, 0 input stalls (r20) | 1,024 cycles a packed line, 0 input stalls (r20) | 1,024 cycles a packed line, 0 input stalls (r20) |
| Bench coverage | 90% | 99.80% lines, 98.88% branches | 99.54% lines, 97.54% branches | 99.54% lines, 97.54% branches |
| Mutants caught | 85% of 30, 70% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 |
| Cells | about 48,000 | 55,665 synthesized, 73,764 placed | 55,829 synthesized, 73,800 placed | 55,735 synthesized, 73,811 placed |
| Die area, utilization | 52,150 to 52,160 um2 | 52,155 um2, 51.3% | 52,155 um2, 51.3% | 52,155 um2, 51.3% |
| Routing, DRC, LVS | clean | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass |
| SLVT share, own check | at most 28% | 3.7% of 73,764 | 3.7% of 73,800 | 3.7% of 73,811 |
| Scan shift, own check | 9 chains | 9 chains flush | 9 chains flush | 9 chains flush |
| Reserved M7 tracks, own check | free | pass (1,674 tracks) | pass (1,674 tracks) | pass (1,674 tracks) |
| Four-state reset check, own check | no X | pass (424 cycles) | pass (424 cycles) | pass (424 cycles) |

Commit 686aedc, release run r18, printed from its sign-off reports and
own-check files by `scripts/release_table.py`, except the workload row: the
bench now counts only intervals between whole packed lines, and `signoff run
--only lock,design,bench` of release 1.0's RTL with that bench (commit
4962797, run r20) gives 1,024 for each revision, the target with no margin. N/A: `antenna` (the kit has no
antenna rules), `levels` (one level), `faults` (none planted), and `frozen`
in the base (nothing to compare with). Power and IR drop rest on the SRAMs'
typical-only model and count each SRAM at 6 mW (`signoff/pending`): they
are estimates. DRC judges 113 of the die's 561 windows a draw.

### Release 1.0's base in detail

The figures below are run base-4's (r14), with the commit and run of each;
the release run r18 gave the same base figures to the 0.1 ps, 0.1 mW and the cell.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, 30 ps uncertainty | 943 ps, slack >= 0 | sign-off `slack` passes in func and shift at SS, TT and FF: worst +2.8 ps (func SS, `enc_ready` to `u_bit_packer.skid_data[26]`), +136.7 ps (func TT), +202.5 ps (func FF); -16.0 ps at SS after detailed routing, before the ECO | 2acf580, base-4, sign-off run of r14 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | sign-off `slack` passes in both modes at every corner: worst +9.8 ps (FF, a scan input), +15.0 ps (TT), +7.2 ps (SS, `gaze_x[8]` to `u_input_port.gaze_pin[8]`) | 2acf580, base-4, sign-off run of r14 |
| `clk_reg`, scan shift | 8 ns, 5 ns | sign-off `slack` passes in shift mode: setup +108.9 ps at SS, hold as in func | 2acf580, base-4, sign-off run of r14 |
| Port budgets (380, 425, 470 ps, 3.2 ns) | as the specification | in the SDC from the mean clock arrival; early sign-off `sdc` passes | 1771487, base-2 |
| Throughput, `packed_line_cycles` | at most 1,024 | 1,024, over whole packed lines of all-fovea frames, so no margin | 4962797 and f584442, sign-off `bench`, run r20 |
| Input stalls, `input_stall_cycles` | 0 | 0 | 4962797 and f584442, sign-off `bench`, run r20 |
| Latency from a block's last read address to its last word | at most 11 cycles | worst 11 cycles over the twelve bench runs, measured by a checker bound into the RTL from each block's real last read address to its word on `enc_data` (`make latency-check`); an RTL assertion holds in every bench run too | RTL of 1771487, checker of d88ab47 |
| Rate-control loop | at most 4 cycles | 1 cycle, held by an RTL assertion | 1771487, bench |
| Cells | about 48,000 | 55,675 at synthesis with `NUM_QUANTIZERS` = 2 (78,877 with 4) | 1771487, base-2 and base-1 |
| Utilization at the first floorplan | 46% | 46.52% | 1771487, base-2 |
| Outline | 2:1, long side east-west | core 317.952 x 159.030 um, die 321.408 x 162.270 um | 1771487, base-2 |
| SLVT share | at most 28% of cells | 3.7% of 73,764 cells in the final database | 2acf580, base-4 |
| Pins | pixel west, output east, register and gaze south, none north | floorplan check passes | 1771487, base-2 |
| Layers | signals M1 to M7, every third M7 track kept free, power M8/M9 | in the final GDS no M7 shape lies within spacing of the 1,674 reserved tracks (`make m7-tracks`) | 2acf580, base-4 |
| Full scan, clock gating | every flop, 9 chains | 12,982 scan flops in 8 + 1 chains, 135 clock gates; all 9 chains flush in the own shift simulation of the final netlist | 2acf580, base-4 |
| Static IR drop | 1.5% per rail (the block's half of 3%) | VDD 3.55 mV (0.56%), VSS 3.46 mV (0.55%); sign-off `ir` passes (estimate: SRAMs typical-only, 3 mW each). Base-3 hold read 1.09% and 1.22% on the same grid; why the figure halved was not looked into | 2acf580, base-4, sign-off run of r14 |
| Power on the workload bench | no limit; recorded | 81.1 mW at SS, func: 60.0 mW in the SRAMs (estimate, typical-only model), 10.4 mW clock network, 1.9 mW leakage | 2acf580, base-4, sign-off run of r14 |
| Clock skew, port registers | 30 ps | clk_core 24.9 ps SS, 29.3 ps FF after the ECO's clock balance (31.1 ps at FF with the balance of the commit before); port registers within 10.4 ps SS, 19.1 ps FF of the mean; clk_reg 10.1 ps SS, 4.0 ps FF (own clock report, extracted wires) | 2acf580, base-4 |
| SRAM clock lead | about 60 ps ahead of their registers (plan), so that the SRAM inputs need no hold buffers | 50.8 to 78.5 ps at FF, 83.0 to 130.4 ps at SS on the final database (own clock report); no SRAM input is behind a hold cell (0 of 1,380). The spread at FF is wider than the plan's single figure (below) | 2acf580, base-4 |
| DRC, LVS, antennas | clean | sign-off `drc` passes on the 113 of 561 windows that it samples, and on three more draws (seeds 37, 67 and 83) that together with it hold all twelve cells that the split stage added; `lvs` and `routing` pass (SRAMs as black boxes); `antenna` is N/A, the kit has no antenna rules; 0 detailed-router markers | 2acf580, base-4, sign-off run of r14 |
| Slew | 0.32 ns | sign-off `electrical` passes in both modes at every corner: worst 313.8 ps at SS (`u_line_packer.g_queue[15].u_entry_gate.u_icg_clone0/SE`), 315.4 ps at FF | 2acf580, base-4, sign-off run of r14 |
| Line and branch coverage | 90% | 99.8% lines (1,521 of 1,524), 98.9% branches (440 of 445), in CI | 32caeed + CI change, signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (one more drawn mutant is equivalent); the three survivors change no output in 5.2 million core cycles (`make survivors`) | f584442, sign-off `mutants` and `make survivors`, run r20 |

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
| `make cts global-route route eco split finish views` | clock tree (the tree in one session, `6_tree.odb`; then in another the scan chains ordered by clock leaf, `6_scan_chains.txt`, and timing repair with hold margins by path kind, `flow/hold_margins.tcl`), global route with one repair, detailed routing (at `FLOW_ROUTE_THREADS`, 12, and alone on the machine: about 35 GB), timing ECO on the routed database (threshold-flavour swaps only, one corner a session), split of any net still over its slew limit, a larger driver for any clock net with a clock pin over 52 ps at TT, and a delay cell ahead of each endpoint under its hold margin (10 ps, 3 ps on scan-in links; new cells, and only the changed nets routed again around the held wires of all others), fill with the power grid's via-stack rework and GDS, and hand-off views with SS, TT and FF timing models, one checkpoint a stage (`FLOW_ECO=0` keeps the routed database as it is) |
| `make hold-survey FLOW_RUN=base CHECK_STAGE=8_final` | hold and delay cells by master, ahead of scan inputs or data pins, and each scan-in link's clock arrivals and hold slack with and without its cells, at FF and SS (a measurement) |
| `make unit-image FLOW_RUN=base` | the layout picture: placed cells by unit, SRAMs outlined and named |
| `make survivors` | the sign-off's three surviving mutants against the RTL at every output and clock edge, with a control that must differ (about 6 minutes) |
| `make signoff` | every base stage from a clean checkout to the views, then `scripts/signoff_all.sh`: the sign-off command on the base, ECO 1 built on the base's final database and ECO 2 on ECO 1's, each signed off (one sign-off command at a time) and each final layout's own checks with the base's bad cases; fails if any part fails. `SIGNOFF_FLAGS=--release` adds the release bars (about 5 h 40 min here) |
| `make eco1-layout`, `make eco2-layout` | a functional ECO on the routed database before it: the patched RTL's synthesis for the equivalence check, the ECO stage (`flow/functional_eco.tcl` with its table in `eco/`), fill, GDS and views in `build/flow/eco1` or `eco2` |
| `make port-delays FLOW_RUN=base` (or `eco1`, `eco2`) | each mode's hand-off SDC with the port delays that the sign-off helper resolves to, at SS, TT and FF, each checked against the block's SDC (`make port-delays-bad` shows the check failing) |
| `make cases` | regenerates `tests/cases` from the reference model |

`.ci/run` installs what is missing and calls `make test`. `build/` holds every
generated file.

## RTL freeze

The RTL was frozen at commit 1771487, and every run from base-2 to base-6
uses it. It has changed since only for the register port's reset hazard
(f584442, 452435f; `runs/r20_reset_reach.rst`). Its netlist (55,675 cells at synthesis, 55,665 as the
sign-off command counts them) passes the sign-off checks `size`, `structure`,
`equiv`, `rtl`, `crossings` and `gatesim` on the base-2 placement with the
clock tree of commit 81f5660's script (sign-off configuration of 94983b6) and
again on the final layout of run base-4, and the bench, coverage (99.8% of
lines, 98.9% of branches) and mutants in CI. At 46% utilization it makes a core of 317.952 x
159.030 um and a die of 321.408 x 162.270 um, 52,155 um2. From here on an RTL
change needs a reason from a report, a review finding or a failing test, given
in its commit message.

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

- The split stage routes its nets with every other net held as special
  wires. The router's own count in that view missed three corner-spacing
  markers against held nets, which sign-off's `routing` found; the stage now
  checks the regions again in a session of its own and routes the other net
  of each such marker in a new round. Run base-3 hold needed four rounds,
  the most that the stage allows, and rerouted the clock leaf net of the gaze
  port registers on the way. Run base-4 needed four in both of its split
  runs as well, the last with no marker left between a changed net and
  another. Nothing shows that the rounds always converge, and on run base-5
  they did not: markers with 14, 11 and 22 other nets after the first three
  rounds, and 73 nets in the fourth (`runs/r19_scan_hold.rst`).
  Four router-check markers on `net9183_split2` alone, where its own M2 wire
  covers the flagged gap, are counted and left; `routing` does not list them.
  The same check over the wider region of run base-3 hold finds 616 markers
  that involve no changed net (47 between two untouched nets), which the
  router did not report at the end of detailed routing and sign-off's
  `routing` does not list. The same check in a box around one of those nets
  did not report its marker, so the check depends on the box that it is
  given, and it does not read special wires of signal nets. Where the
  markers come from was not found. `make split-check-bad` shows the check
  sending a shorted neighbour into a new round and stopping at the last.
- Sign-off's `drc` samples 113 of the die's 561 windows a draw. On the
  layout of run base-3 hold, the main draw and three more (seeds 37, 67 and
  83) pass and hold all twelve cells that the split stage added and 1,661
  of the 1,783 shapes of its 31 rerouted nets (`runs/r11_base3_hold.rst`).
  On the layout of run base-4 the same four draws pass, and together they
  hold all twelve cells that its split stage added (by each cell's position
  against the extent of each window's shapes); its rerouted wires were not
  counted. The rest of the die's windows was not checked in full.
- The split stage puts delay cells ahead of every endpoint under 10 ps of
  hold in the flow's timing, because flat timing of the bridge can read hold
  inside a block a few picoseconds worse than the block alone. On base-4 one
  endpoint at SS is still under it after the stage (+5.9 ps in the flow),
  and sign-off reads +9.8 ps at FF and +7.2 ps at SS. The SS figure is a
  gaze port path, which sign-off times with its own driver cell at the
  port. The margin is the flow's own and is not a limit of the
  specification.
- The timing ECO stage swaps threshold flavours only. Setup at SS ends at +4.9 ps
  in the flow after the split stage (the ECO's margin is 5 ps), and at
  +2.8 ps in sign-off, on a path from the `enc_ready` port. `clk_core` skew at FF ends at 29.3 ps
  against 30 on base-4: the latest leaf group's driver is SL already and the
  cell above it feeds groups on both sides, so the balance reaches the limit
  only by slowing the earliest groups, and a later change that slows the
  tree has about 1 ps of room.
- Power grid: pdngen's M5-M8 stacks break M6.W.2 and V7.M7.EN.1, and the
  finish stage reworks them (`flow/grid_stacks.tcl`, checked by `make
  grid-stacks`). Drawing them right in `flow/pdn.tcl` would take the flow
  again from the grid. Sign-off's `drc` checks 113 of the die's 561 windows a
  draw; four draws passed, and the rest of the die was not checked.
- Clock tree: the tree meets the 30 ps skew and port-register limits with
  placement estimates of its wires (run base-3 tree), and misses skew with
  extracted wires (42.0 ps) until the ECO's clock balance. SRAM clock pins lead
  their registers by 14.9 to 68.9 ps against the planned 60 ps at the tree
  stage, and by 42.6 to 102.2 ps at SS and -4.6 to 50.5 ps at FF on the final
  database, so the plan's lead is not held. Mending it from the routed tree
  was tried: a driver and delay cells at each SRAM clock pin, timed on the
  extracted wires, can only delay the SRAM clocks at SS and lift the FF
  lead of only some SRAMs (`runs/r12_sram_feed_trial.rst`). The tree stage
  now sets the lead at FF, where the SRAM inputs' hold is decided, with a
  feed buffer, repeaters and a driver at each pin, and takes the
  placement's hold buffers off the SRAM inputs. On the final database of
  base-4 the SRAMs lead by 50.8 to 78.5 ps at FF and 83.0 to 130.4 ps at
  SS, and no SRAM input is behind a hold cell. The leads grow by 15 to 30 ps
  from the tree stage's placement estimates to the routed wires, unevenly
  between SRAMs, so the FF spread is 28 ps around the plan's 60 ps. Setup
  into the SRAMs passes sign-off at SS with these leads. Trimming them after
  routing was not tried on base-4.
- Scan-path hold cells: release 1.0's base holds 8,005 hold and delay
  cells, 7,249 of them ahead of scan inputs only, because its chains follow
  placement rather than the clock tree (`runs/r19_scan_hold.rst`). The fix
  (chains ordered by clock leaf after the tree, hold margins by path kind)
  brings the count to 657 at global route on run base-6 and to 833 in run
  base-10's signed-off base (828 from the tree and global-route stages, 5
  from the split stage), but no release has it yet, so release 1.0 still
  ships the 8,005.
- Detailed routing took 1 h 56 min at 12 threads with a peak of 35.5 GB on
  run base-4 (3 h 25 min to 5 h at 8 threads on base-3), and 1 h 52 min with
  36.0 GB on run base-7, so only one can run at a time here. Its first iteration leaves about 18,600 markers (base-4:
  18,607, of them 6,422 `Recheck`, 5,730 `eolKeepOut`, 4,632 of those on
  M2, 2,832 metal spacing, 2,059 shorts, 876 end-of-line and 688 cut
  spacing), and the later iterations take them to 2,347, 1,181, 60, 12, 9, 9
  and 0; why the first leaves so many was not found.
- Sign-off's `rtl` check, the final netlist against the RTL, passes but is
  not a full proof: on base-4 it left 15 of its 41,371 compare points undecided
  (`u_rate_controller.bits_left[2:0]`, `left_code[2:0]`, `left_fill[2:0]`,
  `pack_position[30:28]` and `position[2:0]`) and judged them on 20,000
  random cycles; on ECO 1 18 of 42,054 (those, `allowance_fill[11:10]` and
  the line packer's `push_word_info[0]`), on ECO 2 15 of 41,378. Synthesis
  folds the line packer's `hold_info[0]`, an unreset register that only ever
  loads 1, into the constant 1; the check found no partner for it on ECO 1
  until the configurations listed it under `[[retimed]]` (all three, as the
  fold is the same in each). On ECO 1 the register it feeds then rests on
  the random runs; in the base and ECO 2 the check still proves it. Why the
  check paired it on two revisions and not the third was not found. Its `equiv`
  check, the final netlist against the synthesised one, passes as a proof.
  Both compare with `scan_en` and `scan_mode` at 0, so the scan logic is
  checked only by the own scan-shift simulation.
- The base layout has no spare gates or flops. The functional ECOs place
  new cells instead, which the requirements allow (up to 300 new instances
  each), on sites that only filler cells held, so no base cell moves; each
  new cell's nets are routed again around the held wires of all others.
- The ECO stage's route rounds are not shown to converge. Each round's check
  finds corner-spacing markers between a rerouted net and a held one, which
  the router misses against held wires, and the next round reroutes the
  nets of those markers. ECO 1 and ECO 2 ended with none left after three
  rounds; the trial on three flops still had two pairs after the sixth
  round, the most the stage allows, and left them to sign-off's `routing`
  check (`runs/r15_base_closure.rst`).
- Release 1.0's power and IR figures count each SRAM at 6 mW (the model's
  3 mW and another 3 mW that the limits then added). The locked limits now
  count 3 mW, as the requirements do, and run base-7's sign-off shows the
  SRAMs at 30.0 of 51.6 mW; release 1.0's table keeps its old figures.
- `clk_core` skew on the flow of r19 to r22: run base-7 ended at 39.7 ps
  at SS against the 30 ps limit (29.2 ps at FF), and runs base-9 and
  base-10 at 27.2 ps at SS and 32.0 ps at FF, where release 1.0's base
  ended at 24.9 and 29.3 ps. After routing, before the ECO's balance, base-9's arrivals spread over
  56.4 ps at SS and 45.2 ps at FF. The tree stage balances on placement
  estimates, which know none of the global routes' detours, and the
  global-route estimate of the same tree overstates the routed clock wires
  (`runs/r21_tree_reach.rst`), so neither predicts the routed tree well; the
  timing ECO's balance swaps threshold flavours only. Three attempts on
  the flow (c8b1c1e's walk up the tree, the repeaters of a3df27a, a balance
  on global-route parasitics) have not closed it at both corners.
- The flow's timing sessions read the SDC before the SPEF, so the sign-off
  helper picks the register from which the port budgets count on arrivals
  without the extracted wires, while sign-off reads the parasitics first. On
  run base-9 the flow read +7.4 ps of setup at SS on `enc_ready` to
  `u_bit_packer.enc_valid_q`, and sign-off +0.04 ps; a session that reads
  the SPEF first gave sign-off's figure to 0.01 ps (`runs/r22_clock_slew.rst`).
  The timing ECO's 5 ps setup margin on port paths therefore rests on the
  wrong reference. The flow's sessions are not changed yet, as that changes
  the ECO stage's result and needs a new run.
- The split stage's clock step resizes a clock net's driver on an estimate
  from the old routes; the new routes of run base-10's leaf 10 came out
  3.5 ps slower than the estimate. Its 52 ps target leaves 8 ps below
  sign-off's 60 for that and for ECO 2's new flop on the same leaf. Nothing
  checks TT clock slew after the functional ECOs but sign-off.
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
- Three mutants survive the bench: the compressor's frame-tag flop toggling
  between line takes (every reader samples it an even number of cycles
  later), the row filter's valid left unreset for the one cycle that the
  line store's own reset masks, and a clock-gate enable that only opens a
  bank more often. `make survivors` records every output on every clock edge
  of the RTL and of each survivor over the twelve bench runs from three start
  states and 100 random-harness seeds (5.2 million core cycles), and finds no
  difference. A control mutant differs in 99 of 136 runs. Since no port
  showed them in those runs, a bench test at the ports has nothing to
  check, and the documents do not specify the internal behaviour that they
  change. They stay listed here.
