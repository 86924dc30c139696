# Radiometer back end

The digital back end of a four-receiver pseudo-correlation radiometer in IHP
SG13G2. Four identical slices (`radiometer_slice`) on the switched supply
`VDD_SW` correct, separate, detect and integrate the channelized samples of
each receiver into difference, total power and cross spectra. The top
(`radiometer_backend`) on `VDD` collects their dumps into a readout buffer,
streams them on a 32-bit AXI4-Stream link, adapts each channel's gain to null
its cross product, keeps the master coefficient table through slice power-off
and sequences the slices' supply, answering a regulator fault by closing the
clamps and powering the slices down. Each slice holds four two-port SRAMs and
the top four single-port SRAMs. The block comes in two grades with the same
outlines, pins and supply taps: 115 MHz (230 MS/s per stream) and 125 MHz
(250 MS/s per stream).

![Top layout of the 125 MHz grade: four slices along the south edge, the
top's logic and SRAMs in the west leg, the notch at the northeast
corner](doc/images/radiometer_backend_125.png)

## Releases

| Release | Commit | What it is | Rebuilt from this checkout by |
|---|---|---|---|
| 1.0 | `6a75875` | both levels at 115 MHz | `make LEVEL=radiometer_slice finish views`, then `make LEVEL=radiometer_backend finish views` |
| 1.1 | `fdc1b75` | the regulator's fault response, as a functional ECO on the routed 1.0 top (`eco/`) | `make eco` after the 1.0 levels |
| 1.2 | this one | a 125 MHz grade of release 1.1's function, both levels laid out anew (`grade/`) | `make grade_top` (the grade's slice, then its top) |

Releases 1.0 and 1.1 are built by unchanged RTL, benches, constraints and
layout scripts. The grade reaches the 1.0 layout scripts only through two
settings, `FLOW_SDC_STEM` and `FLOW_GRADE_SETTINGS`, whose defaults leave 1.0
as it was: with them in place, the 1.0 slice, the 1.0 top and the 1.1 ECO
were rebuilt and gave final DEFs identical byte for byte to the released ones
(runs record `runs/top_125.rst`). `make signoff` builds all five layouts and
checks the recorded figures of each sign-off configuration.

**Release 1.2.** The 125 MHz grade runs release 1.1's function at 8.000 ns
with one change: after a fault or a time-out, `RELEASE` waits for 279 cycles
of `power_good` low (2.232 us), so that the request stays low for at least
the 2.226 us that the regulator needs at both grades (specification, *The
125 MHz grade*). The slice is release 1.0's netlist, laid out anew on its
outline; the top is a new layout on release 1.1's outline, pins, notch and
taps, with its six south supply buses split into straps that need no slits.
The sign-off command gives SIGNOFF PASS for `radiometer_slice_125` and
`radiometer_backend_125`, and every own check passes on the grade's layouts.
`make signoff` from a clean checkout of commit `c2e43a1` built all five
layouts (identical to the working build's), gave SIGNOFF PASS for
`radiometer_slice`, `radiometer_backend_eco`, `radiometer_slice_125` and
`radiometer_backend_125` with every recorded figure reproduced, passed every
own check on both top layouts and both slices, and took 145 minutes
(`runs/make_signoff.rst`).

## Targets and results, 125 MHz grade

Slice figures come from its whole sign-off run with `--record` on the
configuration of commit `e1d392c` (`runs/slice_125.rst`); top figures from
its whole run with `--record` on the sources of commit `bb3658d` and the
layout of `e1d392c` (`runs/top_125.rst`), and from `make grade_checks` and
`make grade_slice_checks` on the same layouts at commit `c2e43a1`.

| Target | Specification | Result | Status |
|---|---|---|---|
| Stream rate (`bench_stream_msps`) | at least 250 MS/s | 250 MS/s, both levels | met |
| Setup, every mode and corner | period 8.000 ns, uncertainty 0.26 ns (smp_clk), 1.2 ns (reg_clk) | slice +0.851 ns, top +0.161 ns | met |
| Hold, every mode and corner | uncertainty 0.05 ns | slice +0.052 ns, top +0.047 ns | met |
| Flat timing across the hierarchy, both corners, four modes | no negative slack | setup +0.160 ns, hold +0.047 ns | met |
| Slice utilization on the 1.0 core of 421 rows | 52% | 51.5%, 421 rows, outline and pins of release 1.1 | met |
| Slice outline | at most 1,415,000 um2 | 884.64 x 1,598.94 um, 1,414,486 um2 | met |
| Top outline, notch included | at most 9,350,000 um2 | 3,739.68 x 2,493.12 um, 9,323,471 um2 | met |
| Abstracts against release 1.1's | outline, pins and pin positions kept | equal at both levels but for antenna figures | met |
| Static IR, slice | 0.6% at peak | VDD_SW 0.084%, VSS 0.063% | met |
| Static IR, top | 1.0% at peak | VDD 0.19%, VDD_SW 0.65%, VSS 0.68% | met |
| Static IR, both levels at 1.25 times peak | 2% | VDD_SW 0.92%, VSS 0.93% | met |
| Power in the workload window | (no limit) | slice 49.4 mW, top 224.1 mW | recorded |
| Mutants caught, all / control | 85% / 70% | slice 96.7% / 90%, top 90% / 85% | met |
| Every slice output clamped, one enable register | 452 clamps | 452 clamps, 1 register | met |
| No top cell on VDD_SW | none | none | met |
| Wait after a fault | at least 2.226 us | 279 cycles, 2.232 us; the bench's latching regulator needs 2.226 us and restarts | met |
| Top bench at 8.000 ns | every run passes | 12 runs and 5 fault runs, on the RTL and on the final netlists | met |
| Power cycle on the final netlists, with and without a fault | no unknown, table kept, exact dumps after the restart | passes | met |
| Scan shift through every chain | 4 per slice, top by clock | 21 chains shift | met |
| TopMetal2 spacing (TM2.bR), coverage | 5 um beside lines over 5 um wide; 25 to 70% | 0 pairs; 57.0% | met |
| Timing views against flat timing | within 25 ps | slice 0.7 ps, top 9.4 ps | met |
| DRC and LVS | no marker | pass at both levels | met |
| Kit's extra DRC rules, run once on each level with the main deck | no marker, no slits | slice pass; top pass, its GDS has no slits | met |
| Sign-off verdict | SIGNOFF PASS | `radiometer_slice_125` and `radiometer_backend_125`: PASS | met |

## Targets and results, 115 MHz grade (release 1.1)

Top figures come from the ECO's whole sign-off run with `--record` at commit
`c16bb0d` (`runs/eco_release_1_1.rst`) and from the project's own checks on
the same layout; the slice's from its whole run in `runs/slice_outline.rst`.
The TopMetal2 slits that the GDS gained afterwards (`5393bcf`) change no
figure of the database, and the clean run at `33a42b8` reproduced all of
them.

| Target | Specification | Result | Status |
|---|---|---|---|
| Stream rate (`bench_stream_msps`) | at least 230 MS/s | 230.02 MS/s | met |
| Setup, every mode and corner | period 8.695 ns, uncertainty 0.26 ns (smp_clk), 1.2 ns (reg_clk) | slice +1.144 ns, top +0.212 ns | met |
| Hold, every mode and corner | uncertainty 0.05 ns | slice +0.066 ns, top +0.089 ns | met |
| Flat timing across the hierarchy, both corners, four modes | no negative slack | setup +0.299 ns, hold +0.059 ns | met |
| Slice utilization | 52% | 51.81% | met |
| Slice outline | at most 1,415,000 um2 | 884.64 x 1,598.94 um, 1,414,486 um2 | met |
| Top outline, notch included | at most 9,350,000 um2 | 3,739.68 x 2,493.12 um, 9,323,471 um2 | met |
| Static IR, slice | 0.6% at peak | VDD_SW 0.066%, VSS 0.072% | met |
| Static IR, top | 1.0% at peak | VDD 0.17%, VDD_SW 0.60%, VSS 0.63% | met |
| Static IR, both levels at 1.25 times peak | 2% | VDD_SW 0.83%, VSS 0.87% | met |
| Mutants caught, all / control | 85% / 70% | slice 96.7% / 90%, top 90% / 85% | met |
| ECO cells added / removed / moved | at most 1,000 / 150 / 0 | 928 / 131 / 0 | met |
| ECO nets rerouted | at most 2,000 | 1,700 | met |
| Clamps closed after `power_good` falls | within 50 ns | by the third `smp_clk` edge in the gate-level fault case, and the clamp net within one period: under 34.8 ns | met |
| Every slice output clamped, one enable register | 452 clamps | 452 clamps, 1 register | met |
| No top cell on VDD_SW | none | none | met |
| Power cycle on the final netlists, with a fault in the middle of a dump | no unknown, table kept, exact dumps after the restart | passes | met |
| Scan shift through every chain | 4 per slice, top by clock | 21 chains shift | met |
| TopMetal2 spacing (TM2.bR) and slits (Slt.c.TM2) | 5 um beside lines over 5 um wide; no plate over 30 um unslotted | 0 pairs; 0 plates | met |
| Timing views against flat timing | within 25 ps | slice 1.6 ps, top 13.0 ps (both pessimistic) | met |
| DRC and LVS | no marker | pass at both levels (main deck), top on its slitted GDS | met |
| Kit's extra DRC rules, run once on each level | no marker | slice pass; top pass with TopMetal2 slits (1.0's grid gave 6 Slt.c.TM2) | met |
| Sign-off verdict | SIGNOFF PASS | slice and ECO: PASS | met |

## Status

Closed:

- The 125 MHz grade: sources as a patch on release 1.1 (`grade/rtl.patch`),
  its bench patch (`grade/tb.patch`: timed register access at any `reg_clk`
  phase 1 ns from both `smp_clk` edges, `reg_clk` periods that are not a
  multiple of 8 ns, the 279-cycle wait and a 2.226 us latching regulator,
  and the period as an argument of every own bench), the reference model's
  grade case, constraints whose half-period budgets follow the period, both
  layouts, SIGNOFF PASS at both levels and every own check. The design
  review's findings G1 to G4 each have their test or run
  (`doc/design_review.rst`).
- The kit's extra DRC rules with the main deck pass on the grade's slice
  and on its top GDS, which has no slits (`runs/extra_drc_rules.rst`).
- Release 1.1 as before: the ECO on the 1.0 routed top with its own sign-off
  configuration and goals, SIGNOFF PASS, its views and checks, and the extra
  DRC rules with TopMetal2 slits.

Open and known limits (none is a sign-off item):

- The capture-mode reset to slice 3's isolation registers is buffered by the
  flow's repair in capture mode, along the slices' north edge, and not by a
  tree of its own; it keeps +0.56 ns by the flow's extraction, and the worst
  capture recovery at sign-off is +0.334 ns (`runs/top_125.rst`).
- The grade's slice gives its scan outputs 0.3 to 0.9 ns later than release
  1.0's slice did, so the top's scan-out paths keep +0.54 ns where the plan
  expected +0.61 ns.
- The fault runs are a second bench because the bench holds twelve runs at
  most; a release run would count only the twelve. The grade has five fault
  runs, one of them at `reg_clk` 40.0 ns.
- The plan expected 250 to 450 added cells in release 1.1's ECO; it adds
  928 (`runs/eco_release_1_1.rst`).
- The 1.0 top's GDS keeps its six Slt.c.TM2 markers of the extra rules, since
  release 1.0 is frozen; `signoff/pending` lists them for that configuration.
  Release 1.1's GDS passes with its GDS-only slits, which the database, DEF
  and IR run do not see; the grade needs none.
- The kit's density rules were run on no level; chip integration must run
  them on the filled chip (`doc/handoff.rst`).
- Surviving mutants: three in the slice and six in the top at both grades,
  each explained in the test plan.
- While `test_mode` is high the clamps hold, so a regulator trip during a
  scan test is not clamped (specification, *Test modes*).
- The top's IR run draws each slice's current at the centre of each of its
  supply pins and ties those centres together, while the slice's own run
  feeds every pin as an ideal source, so differences in voltage between one
  slice's pins are counted at neither level (`runs/top_grid_ir.rst`).

The RTL of release 1.0 is frozen from commit `1aa177c` on, with one change
for a failing test (`e89aeff`, design review F2). Releases 1.1 and 1.2 change
it only through `eco/rtl.patch` and `grade/rtl.patch`.

## Using the repository

The tools that the flow needs are listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
The sign-off command `signoff` is required; only its verdict SIGNOFF PASS signs
the design off.

The test command, run by CI, is `make ci`. It runs the checks of the 115 MHz
releases and of the 125 MHz grade side by side: lock, design, bench,
coverage and mutants of the sign-off configurations, the fault runs, the
model's tests, synthesis with the clamp and constraint checks, and each
grade's slice through global placement with its early check, its outline
and its equivalence to the RTL. On a clean clone at commit `c2e43a1` with an
empty HOME it passed all 27 checks (15 and 12) in 21 minutes, beside a
`make signoff` (`runs/make_signoff.rst`), and at commit `8845713`, alone on
the machine, in 15 minutes.

`make signoff` rebuilds the 115 MHz slice, the 1.0 top, the 1.1 ECO and both
levels of the grade from scratch, runs the sign-off command on the slice,
the ECO and both grade configurations, one whole run at a time, and then the
own checks on each level (`make eco_checks` and `make grade_checks` on the
two top layouts, `make grade_slice_checks`) and `make own_cases`, which shows
each own check failing on its bad input. `make grade_views` builds the
grade's hand-off views, `make eco_views` release 1.1's top views, and `make
picture LEVEL=... [GRADE=125]` draws a final layout.

Documents are in `doc/`: the specification, the interface, the physical plan,
the design review, the reference model, the test plan, the integration notes
and the hand-off notes.
