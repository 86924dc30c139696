# Radiometer back end

The digital back end of a four-receiver pseudo-correlation radiometer in IHP
SG13G2. Four identical slices (`radiometer_slice`) on the switched supply
`VDD_SW` correct, separate, detect and integrate each receiver's channelized
samples into difference, total power and cross spectra. The top
(`radiometer_backend`) on `VDD` streams their dumps on a 32-bit AXI4-Stream
link, adapts each channel's gain to null its cross product, keeps the master
coefficient table through slice power-off and sequences the slices' supply,
closing the clamps on a regulator fault. The block comes in two grades with
the same outlines, pins and supply taps: 115 MHz (230 MS/s per stream) and
125 MHz (250 MS/s per stream). Release 1.3 adds spare cells to both levels of
the 125 MHz grade and makes its change as a metal-only ECO on the spared top.
Release 2.0, in progress, is a derivative of the 115 MHz line for a
channelizer of 512 channels a sweep, with every per-channel memory twice as
deep and a new outline.

![Top layout of release 1.3, the 125 MHz grade with spare cells: four slices along the south edge, the
top's logic and SRAMs in the west leg, the notch at the northeast
corner](doc/images/radiometer_backend_125_spares.png)

## Targets and results

| Target (specification) | 115 MHz (release 1.1) | 125 MHz (release 1.2) | 125 MHz with spares (release 1.3) | 512 channels, 115 MHz (release 2.0, in progress) |
|---|---|---|---|---|
| Stream rate (at least 230 / 250 MS/s) | 230.02 MS/s | 250 MS/s | 250 MS/s | 230.02 MS/s |
| Setup, every mode and corner (period 8.695 / 8.000 ns, uncertainty 0.26 ns `smp_clk`, 1.2 ns `reg_clk`) | slice +1.144 ns, top +0.212 ns | slice +0.851 ns, top +0.161 ns | slice +0.753 ns, top +0.246 ns | slice +0.636 ns, top +0.370 ns |
| Hold, every mode and corner (uncertainty 0.05 ns) | slice +0.066 ns, top +0.089 ns | slice +0.052 ns, top +0.047 ns | slice +0.014 ns, top +0.090 ns | slice +0.038 ns, top +0.041 ns |
| Flat timing across the hierarchy (no negative slack) | setup +0.299 ns, hold +0.059 ns | setup +0.160 ns, hold +0.047 ns | setup +0.178 ns, hold +0.015 ns | setup +0.091 ns, hold +0.042 ns |
| Slice utilization (52%) | 51.81% | 51.5% | 51.85% | 51.8% |
| Static IR, both levels at 1.25 times peak (2%) | `VDD_SW` 0.83%, `VSS` 0.87% | `VDD_SW` 0.92%, `VSS` 0.93% | `VDD_SW` 0.92%, `VSS` 0.94% | `VDD_SW` 0.99%, `VSS` 0.99% |
| Mutants caught, all / control (85% / 70%) | slice 96.7% / 90%, top 90% / 85% | slice 96.7% / 90%, top 90% / 85% | slice 96.7% / 90%, top 86.7% / 85% | slice 96.7% / 95%, top 86.7% / 85% |
| DRC and LVS (no marker) | pass at both levels | pass at both levels | pass at both levels | pass at both levels |
| Spare clusters, slice / top (release 1.3: at least 12 / 24) | none | none | 18 / 26 | 20 / 27 |
| ECO cells added / moved / resized, nets rerouted (release 1.1: at most 1,000 / 0 / no goal, 2,000; release 1.3: 0 / 0 / 0, at most 50) | 928 / 0 / no goal, 1,700 nets | no ECO | 0 / 0 / 0, 28 nets | no ECO |
| Sign-off verdicts (SIGNOFF PASS) | slice and ECO: PASS | slice and top: PASS | slice, spared top and ECO: PASS | slice and top: PASS; not signed off (`make signoff` not yet run) |

Sources of the figures, by column:

- 115 MHz: the ECO's whole sign-off run with `--record` at commit `c16bb0d`
  (run record *Release 1.1 as an ECO on the routed top*) and the slice's whole
  run (run record *Slice outline at 52% and wide supply pins*), reproduced by
  the clean run at `33a42b8`.
- 125 MHz: whole runs with `--record`, the slice on the configuration of
  `e1d392c` (run record *Slice of the 125 MHz grade*) and the top on the
  sources of `bb3658d` and the layout of `e1d392c` (run record *Top of the
  125 MHz grade*), with the own checks at `c2e43a1`.
- 125 MHz with spares: whole runs with `--record`, the spared slice on the
  layout of `d55e6c4` (run record *Slice of release 1.3 with spare cells*),
  the spared top on the layout of `3717267` (run record *Top of release 1.3
  with spare cells*) and the ECO on the layout of `8018ab7` (run record
  *Metal-only ECO of release 1.3*), with the own checks at `55cc9d8`. The
  top's figures in this column are the ECO's. The clean `make signoff` at
  `55cc9d8` reproduced every one of them; the extra DRC rules on the ECO's
  top ran at `5422f4e`.

- 512 channels: whole runs with `--record`, the slice on the layout of
  `b813b55` with the bench of `fceb396` (run record *Slice of release 2.0*)
  and the top on the layout of `251effa` with the bench of `0bec1ac` (run
  record *Top of release 2.0*, second layout), and the own checks of both
  levels on those layouts, flat timing and the IR at 1.25 times peak among
  them.

Every target of each line, with its figure and source, is listed in
*Radiometer back end releases* (*Release 1.1* to *Release 1.3*), which also
names the commit of each release.

## Status

Closed:

- Releases 1.1 and 1.2 give SIGNOFF PASS at both levels and pass every own
  check. `make signoff` from a clean checkout of `c2e43a1` reproduced every
  recorded figure in 145 minutes (run record *make signoff from a clean
  checkout*, *Release 1.2*).
- Release 1.3: the spared slice, the spared top and the metal-only ECO give
  SIGNOFF PASS, the ECO with no cell added, removed, moved or resized, its
  base layers and clock tree unchanged and 28 nets rerouted, and every own
  check passes on the ECO's layout, among them the clamp trip runs of the
  design review's M1 and M3. `make signoff` from a clean checkout of
  `55cc9d8` built all eight layouts of the three lines, identical byte for
  byte to the signed-off ones, gave SIGNOFF PASS with every recorded figure
  reproduced for all six configurations, and passed every own check and own
  case, in 177 minutes (run record *make signoff from a clean checkout*,
  *Release 1.3*).
- In releases 1.0 to 1.2 a regulator trip while `test_mode` is high is not
  clamped. Release 1.3 removes that limit (specification, *Release 1.3*).

Release 2.0, in progress:

- Both levels were laid out from the first synthesis on a new outline
  (slice 1,029.60 x 1,905.12 um, die 4,317.60 x 2,878.40 um, 223 um of
  channel under the notch) and give SIGNOFF PASS in whole runs. The RTL is
  frozen at `f95ba9b` (test plan, *Benches of release 2.0*).
- Every own check of both levels passes, flat timing across the hierarchy
  too since the top's tree brings the slices' clocks level with its own
  registers (first layout: setup -0.274 ns, hold -0.036 ns). Release 2.0 is
  not signed off, since `make signoff` has not run it.
- The eight released layouts of the 1.x lines rebuild identical after
  release 2.0's script changes (run record *Rebuild of the released layouts
  after release 2.0's script changes*). `make signoff` does not yet build or
  sign off release 2.0, and the outline goals of its limits are not yet set.
- Open as well: the kit's extra DRC rules were run on the derivative's slice
  but not on its top, and the top's four surviving mutants include one,
  the missing reset of a dump collector stage, that no test catches yet
  (test plan, *Benches of release 2.0*).

Open in releases 1.1 to 1.3, none of them a sign-off item (detail in
*Radiometer back end releases*, *Open items and known limits*):

- The capture-mode reset to slice 3's isolation registers is buffered by the
  flow's repair rather than by a tree of its own: +0.334 ns at sign-off in
  release 1.2 and +0.246 ns in release 1.3 (the metal-only ECO's top).
- The grade's slice gives its scan outputs up to 0.9 ns later than release
  1.0's, which leaves +0.54 ns on the top's scan-out paths.
- The fault runs form a second bench, since one bench holds twelve runs at
  most.
- The kit's density rules were run on no level. Chip integration must run
  them on the filled chip (*Radiometer back end hand-off*, *Physical checks
  at the chip*).
- Three mutants survive in the slice and six in the top, each explained in
  the test plan (*Radiometer back end verification*, *Misses and
  weaknesses*).
- Differences in voltage between one slice's supply pins are counted by
  neither level's IR run.
- Release 1.3: the delays of the test-mode clamp clear are timed only up
  to the clamp register's reset pin. The spared slice's hold margin is
  0.014 ns, the thinnest of all layouts.
- The 1.0 top keeps six Slt.c.TM2 markers of the kit's extra rules, since
  release 1.0 is frozen, and `signoff/pending` lists them.

## Using the repository

The tools that the flow needs, with their versions and the step that each
runs, are listed in `tools/` (*Tools*). The sign-off command `signoff` is
required, and only its verdict SIGNOFF PASS signs the design off.

The test command, run by CI, is `make ci`. It runs five groups of checks
side by side, for the 115 MHz line, release 1.2, release 1.3 and release
2.0 (its top's bench, coverage and mutants in a group of their own), in
which the newest line runs coverage and mutants at both levels and the older
lines keep their bench runs. On a clean clone at commit `ca2c178` with an
empty HOME it passed all 50 checks (15, 11, 13, 10 and 1) in 19 minutes.

`make signoff` builds the three release lines from scratch side by side. It
then runs the sign-off command one whole run at a time on six
configurations (`radiometer_slice`, `radiometer_backend_eco`,
`radiometer_slice_125`, `radiometer_backend_125`,
`radiometer_slice_125_spares` and `radiometer_backend_125_metal_eco`), and
every own check. `make metal_eco` builds release 1.3, first the spared levels
(with `GRADE=125 SPARES=1`) and then the ECO. `make derivative` builds both
levels of release 2.0 (its stages take `CHANNELS=512`), `make
derivative_slice_checks derivative_checks` runs its own checks, and `make
released_layouts` compares the 1.x layouts with the digests recorded at
their releases.

The documents are in `doc/` (the specification, interface, physical plan,
integration and hand-off notes, reference model, test plan, design review
and releases), and the records of the runs that decided each step are in
`runs/`.
