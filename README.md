# Radiometer back end

The digital back end of a four-receiver pseudo-correlation radiometer in IHP
SG13G2 at 115 MHz. Four identical slices (`radiometer_slice`) on the switched
supply `VDD_SW` correct, separate, detect and integrate the channelized samples
of each receiver into difference, total power and cross spectra. The top
(`radiometer_backend`) on `VDD` collects their dumps into a readout buffer,
streams them on a 32-bit AXI4-Stream link, adapts each channel's gain to null
its cross product, keeps the master coefficient table through slice power-off
and sequences the slices' supply. Each slice holds four two-port SRAMs and the
top four single-port SRAMs.

![Top layout: four slices along the south edge, the top's logic and SRAMs in
the west leg, the notch at the northeast corner](doc/images/radiometer_backend.png)

**The design is not signed off.** `make signoff` from a clean checkout
(`runs/make_signoff.rst`) gives SIGNOFF PASS for the slice and SIGNOFF OPEN
for the top, whose two open items stand in `signoff/pending`: the static IR
drop of `VDD_SW` and `VSS`, and the mutant bar.

## Targets and results

Figures come from the sign-off runs recorded in `runs/`: the slice's second
whole run (`runs/slice_signoff.rst`) and the top's second whole run
(`runs/top_signoff.rst`), on the RTL and scripts of commit `e89aeff`, and the
project's own checks on the same layouts.

| Target | Specification | Result | Status |
|---|---|---|---|
| Stream rate (`bench_stream_msps`) | at least 230 MS/s | 230.02 MS/s | met |
| Setup, every mode and corner | uncertainty 0.26 ns (smp_clk), 1.2 ns (reg_clk) | slice +1.544 ns, top +0.292 ns | met |
| Hold, every mode and corner | uncertainty 0.05 ns | slice +0.062 ns, top +0.072 ns | met |
| Flat timing across the hierarchy, both corners, four modes | no negative slack | setup +0.341 ns, hold +0.062 ns | met |
| Slice utilization | 52% | 52.17% | open, 0.17 points over |
| Static IR, slice | 0.6% at peak | 0.068% (VDD_SW), 0.066% (VSS) | met |
| Static IR, top | 1.0% at peak | VDD 0.18%, VDD_SW 1.22%, VSS 1.26% | open |
| Every slice output clamped, one enable register | 452 clamps | 452 clamps, 1 register | met |
| No top cell on VDD_SW | none | none | met |
| Power cycle on the final netlists | no unknown, exact dumps | 2,593 register bits known while off, 8,224 words exact | met |
| Scan shift through every chain | 4 per slice, top by clock | 21 chains shift | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs | met |
| DRC and LVS | no marker | pass at both levels (main deck at the top; density not run) | met |
| Sign-off verdict | SIGNOFF PASS at both levels | slice PASS, top open on IR and mutants | open |

## Status

Closed:

- Specification, interface, reference model, RTL of both levels, benches,
  with mutants and coverage in CI.
- Slice through GDS with SIGNOFF PASS.
- Top placed, routed and finished on its L-shaped floorplan, with timing,
  crossings, gate simulation, DRC, LVS, the levels check, clamps, scan
  shift, power cycle, flat timing and the supply checks passing.

Open (each stands in `signoff/pending` with its figure):

- Top static IR drop on VDD_SW and VSS, worst under slice 3, about 0.25
  points over the top's 1.0% share after three grid trials
  (`runs/top_grid_ir.rst`).
- Top mutants, 25 of 30 caught against 26.
- Slice utilization 0.17 points over 52%.

The RTL is frozen from commit `1aa177c` on. One change followed with its
reason from a failing test: the gate-level scan run showed that scan shift
wrote random words into the master table, so the top's macros are now idle
while `scan_en` is high (`e89aeff`, design review F2). After the freeze an
RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The tools that the flow needs are listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
The sign-off command `signoff` is required; only its verdict SIGNOFF PASS at
both levels signs the design off.

The test command, run by CI, is `make ci`. `make signoff` rebuilds both levels
from scratch, runs the sign-off command on each and then the project's own
checks (floorplan, scan shift, clamps, power cycle, TopMetal2 spacing, top
supplies, flat timing, IR maps, and `make own_cases`, which shows each own
check failing on its bad input). `make picture LEVEL=...` draws a level's
final layout.

Documents are in `doc/`: the specification, the interface, the physical plan,
the design review, the reference model, the test plan and the integration
notes.
