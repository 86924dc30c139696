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

**Release 1.0.** Both levels are signed off: the sign-off command gives
SIGNOFF PASS for `radiometer_slice` and `radiometer_backend`, the pending list
is empty, and every check of the project's own passes on the release layouts.
`make signoff` from a clean checkout of commit `eddc59a` rebuilt both levels
and reproduced every recorded figure (`runs/make_signoff.rst`), and
`signoff run --release` passes at both levels.

## Targets and results

Figures come from the whole sign-off runs recorded in `runs/` (the slice's in
`runs/slice_outline.rst`, the top's third run in `runs/top_signoff.rst`) and
from the project's own checks on the same layouts, built from commit `14744e7`;
later commits change scripts of the checks, pictures and documents, but no
input of a layout stage.
The clean checkout's run at `eddc59a` gave the same figures.

| Target | Specification | Result | Status |
|---|---|---|---|
| Stream rate (`bench_stream_msps`) | at least 230 MS/s | 230.02 MS/s | met |
| Setup, every mode and corner | uncertainty 0.26 ns (smp_clk), 1.2 ns (reg_clk) | slice +1.144 ns, top +0.646 ns | met |
| Hold, every mode and corner | uncertainty 0.05 ns | slice +0.066 ns, top +0.089 ns | met |
| Flat timing across the hierarchy, both corners, four modes | no negative slack | setup +0.462 ns, hold +0.064 ns | met |
| Slice utilization | 52% | 51.81% | met |
| Slice outline | at most 1,415,000 um2 | 884.64 x 1,598.94 um, 1,414,486 um2 | met |
| Top outline, notch included | at most 9,350,000 um2 | 3,739.68 x 2,493.12 um, 9,323,464 um2 | met |
| Static IR, slice | 0.6% at peak | VDD_SW 0.066%, VSS 0.072% | met |
| Static IR, top | 1.0% at peak | VDD 0.17%, VDD_SW 0.60%, VSS 0.63% | met |
| Static IR, both levels at 1.25 times peak | 2% | VDD_SW 0.83%, VSS 0.87% | met |
| Mutants caught, all / control | 85% / 70% | slice 96.7% / 90%, top 86.7% / 85% | met |
| Every slice output clamped, one enable register | 452 clamps | 452 clamps, 1 register | met |
| No top cell on VDD_SW | none | none | met |
| Power cycle on the final netlists | no unknown, exact dumps | 2,557 of 2,557 top register bits known while off, 8,224 stream words exact | met |
| Scan shift through every chain | 4 per slice, top by clock | 21 chains shift | met |
| BIST reports a planted fault | failing macro's level flagged | top and slice 2 flagged, no false alarm | met |
| TopMetal2 spacing (TM2.bR) and coverage | 5 um beside lines over 5 um wide; 25 to 70% | 0 pairs; 57.2% of the die | met |
| Timing views against flat timing | within 25 ps | slice 1.6 ps, top 12.9 ps (both pessimistic) | met |
| DRC and LVS | no marker | pass at both levels (main deck; extra and density rules not run) | met |
| Sign-off verdict | SIGNOFF PASS at both levels | PASS at both levels | met |

## Status

Closed:

- Specification, interface, reference model, RTL of both levels, benches,
  with mutants and coverage in CI.
- Both levels through GDS with SIGNOFF PASS, and every own check passing on
  the final layouts.
- Hand-off views of both levels (`make views LEVEL=...`): GDS, abstracts (the
  top's leaves the notch free, tried with a block placed in it), Liberty at
  three corners, netlists with and without supply pins, SDC of every mode,
  SPEF, UPF and pin orders, described in `doc/handoff.rst`.

Open and known limits (none is a sign-off item):

- The kit's extra DRC rules and its density rules were run on neither level;
  chip integration must run them on the filled chip (`doc/handoff.rst`).
- Four top mutants survive, each explained in the test plan. The sign-off
  benches may not reach into the design, so a BIST failure is shown only by
  the project's own bench (`make bist_fault`), which plants stuck bits in a
  top and a slice SRAM. The top's own scan chains are shifted at gate level
  but not run in capture mode.
- The top's IR run draws each slice's current at the centre of each of its
  supply pins and ties those centres together, while the slice's own run
  feeds every pin as an ideal source, so differences in voltage between one
  slice's pins are counted at neither level (`runs/top_grid_ir.rst`).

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
from scratch, runs the sign-off command on the slice and then on the top (the
top's IR run takes each slice's power from the slice's own whole run), and
then the project's own checks (floorplan, scan shift, clamps, power cycle,
BIST with planted faults, TopMetal2 spacing and coverage, top supplies, flat
timing, timing views against flat timing, IR maps, and `make own_cases`, which shows each own
check failing on its bad input). `make views LEVEL=...` builds a level's
hand-off views and `make picture LEVEL=...` draws its final layout.

Documents are in `doc/`: the specification, the interface, the physical plan,
the design review, the reference model, the test plan, the integration notes
and the hand-off notes.
