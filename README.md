# Radiometer back end

The digital back end of a four-receiver pseudo-correlation radiometer in IHP
SG13G2. Four identical slices (`radiometer_slice`, on the switched `VDD_SW`)
correct, separate, detect and integrate each receiver's channelized samples
into difference, total power and cross spectra. The top
(`radiometer_backend`, on `VDD`) streams their dumps on 32-bit AXI4-Stream,
adapts each channel's gain to null its cross product, keeps the master
coefficient table through slice power-off and sequences the slices' supply,
closing the clamps on a regulator fault. The 115 MHz and 125 MHz grades
share outlines, pins and taps. Release 1.3 adds spare cells and a metal-only
ECO to the 125 MHz grade. Release 2.0 takes the 115 MHz line
to 512 channels, doubling every per-channel memory on a new outline, and
release 2.1, in progress, lays it out again with less power on the same
outline, pins and function.

![Top of release 2.0: four slices along the south edge, the notch at the northeast](doc/images/radiometer_backend_512.png)

## Targets and results

| Target (specification) | 115 MHz (release 1.1) | 125 MHz (release 1.2) | 125 MHz with spares (release 1.3) | 512 channels, 115 MHz (release 2.0) | 512 channels, low power (release 2.1, in progress) |
|---|---|---|---|---|---|
| Stream rate (at least 230 / 250 MS/s) | 230.02 MS/s | 250 MS/s | 250 MS/s | 230.02 MS/s | 230.02 MS/s |
| Setup, every mode and corner (period 8.695 / 8.000 ns, uncertainty 0.26 ns `smp_clk`, 1.2 ns `reg_clk`) | slice +1.144 ns, top +0.469 ns | slice +0.851 ns, top +0.585 ns | slice +0.753 ns, top +0.526 ns | slice +0.636 ns, top +0.278 ns | slice +0.533 ns, top +0.304 ns |
| Hold, every mode and corner (uncertainty 0.05 ns) | slice +0.066 ns, top +0.070 ns | slice +0.052 ns, top +0.074 ns | slice +0.014 ns, top +0.072 ns | slice +0.038 ns, top +0.029 ns | slice +0.053 ns, top +0.081 ns |
| Flat timing across the hierarchy (no negative slack) | setup +0.205 ns, hold +0.066 ns | setup +0.086 ns, hold +0.052 ns | setup +0.109 ns, hold +0.015 ns | setup +0.006 ns, hold +0.029 ns | setup +0.023 ns, hold +0.047 ns |
| Slice utilization (52%) | 51.81% | 51.5% | 51.85% | 51.8% | 51.6% |
| Die, bounding box, slice / top (release 2.0: at most 1,962,000 / 12,460,000 um²) | 1,414,486 / 9,323,471 um² | 1,414,486 / 9,323,471 um² | 1,414,486 / 9,323,471 um² | 1,961,512 / 12,427,780 um² | 1,961,512 / 12,427,780 um² |
| Static IR, both levels at 1.25 times peak (2%) | `VDD_SW` 0.83%, `VSS` 0.87% | `VDD_SW` 0.92%, `VSS` 0.93% | `VDD_SW` 0.92%, `VSS` 0.94% | `VDD_SW` 0.99%, `VSS` 0.99% | `VDD_SW` 0.96%, `VSS` 0.98% |
| Mutants caught, all / control (85% / 70%) | slice 96.7% / 90%, top 86.7% / 85% | slice 96.7% / 90%, top 86.7% / 85% | slice 96.7% / 90%, top 86.7% / 85% | slice 96.7% / 95%, top 90% / 85% | slice 93.3% / 90%, top 86.7% / 80% |
| DRC and LVS (no marker) | pass at both levels | pass at both levels | pass at both levels | pass at both levels; extra rules pass on the slice, not run on the relaid top | pass at both levels; extra rules pass on the slice, not run on the relaid top |
| Spare clusters, slice / top (release 1.3: at least 12 / 24) | none | none | 18 / 26 | 20 / 27 | 20 / 27 |
| ECO cells added / moved / resized, nets rerouted (release 1.1: at most 1,000 / 0 / no goal, 2,000; release 1.3: 0 / 0 / 0, at most 50) | 917 / 0 / no goal, 1,670 nets | no release ECO; the top's flow rewires two reset inputs after routing | 0 / 0 / 0, 30 nets | no release ECO; the top's flow rewires four scan-out clamps after routing | no release ECO; the top's flow adds 2 hold cells after routing |
| Power at the slow corner, slice / top: peak window (release 2.1 goals: at most 51.6 / 231.9 mW); average over a whole integration, not signed off | 45.68 / 207.16 mW; not measured | 49.43 / 224.09 mW; not measured | 49.58 / 225.38 mW; not measured | 52.36 / 237.05 mW; slice 52.13 mW, top not measured on this layout | 51.49 / 231.33 mW; slice 50.86 mW, top not measured on this layout |
| Sign-off verdicts (SIGNOFF PASS) | slice and ECO: PASS | slice and top: PASS | slice, spared top and ECO: PASS | slice and top: PASS | slice and top: PASS |

Sources are whole runs with `--record` and own checks. Every line's top was
laid out again from the RTL of `16ac6a6` with the flow of `79ec3a6`, and the
figures of the tops come from their whole runs with `--record` and own checks
on those layouts (*Repairs of the held request and the table reset*). The
five slices did not change: their figures are those of their earlier whole
runs, and their layouts equal their digests. Earlier records of each line:

- 115 MHz: *Release 1.1 as an ECO on the routed top*, *Slice outline at 52%
  and wide supply pins*.
- 125 MHz: *Slice of the 125 MHz grade*, *Top of the 125 MHz grade*.
- 125 MHz with spares: *Slice of release 1.3 with spare cells*, *Top of
  release 1.3 with spare cells*, *Metal-only ECO of release 1.3*.
- 512 channels: *make signoff from a clean checkout*, *Release 2.0*.
- 512 channels, low power: *Slice of release 2.1*, *Top of release 2.1*;
  averages from the measurement configurations on the tops of `70e5d71`
  (*Power measures of release 2.1*).

## Status

Closed:

- Repairs in every line: after `reg_rst_n` the register port no longer
  takes a request held through the reset, and `smp_rst_n` no longer clears
  the registers that form a master-table access between clock edges (they
  take a copy of the reset that asserts just after an edge). The hazard
  bench's new run `port_reset_held` and the own check `reset_domains`, which
  now follows each macro pin's register back through logic and clock-gate
  enables, failed before on every line and pass after.
- Earlier repairs in every line: a power-down no longer loses a dump that a
  slice has just begun, the rest of an aborted or dropped dump is ignored, a
  `COMMAND` with a power bit refuses its BIST bits, and the register port
  waits out an access cut by `reg_rst_n`.
- All six top configurations of the five lines give SIGNOFF PASS in whole
  runs with `--record` on the new layouts. Every own check of every line passes but
  release 2.1's timing views (below).
- Release 1.3 clamps regulator trips in test mode. Releases 2.0 and 2.1 meet
  their outline goals.

Open for every line:

- Thin slack on the new tops: release 2.0's flat setup +0.006 ns, release
  1.3's flat hold +0.015 ns and release 2.1's flat setup +0.023 ns.
- Not run on the new tops: the kit's extra DRC rules, the measurement
  configurations over a whole integration, a clean `make signoff`, and the
  mutants of the own bench alone. On the tops of `70e5d71` the own bench
  alone caught 24 of 30 drawn mutants at release 2.0, 25 at releases 1.1
  and 1.2 and 26 at releases 1.3 and 2.1, against the 26 that the bar asks;
  the fault and hazard benches catch the rest.
- The 125 MHz top's reset rewire after routing still runs; whether its new
  layout needs it was not tried.

Release 2.1 is in progress. Its slice's figures come from the whole run on
the slice of `ba16115`, which the repairs leave as it was (run records
*Power breakdown of release 2.0*, *Power measures of release 2.1*, *Slice of
release 2.1*, *Top of release 2.1*).

Closed in release 2.1:

- Breakdown of release 2.0 in the peak window and over a whole
  integration, each measure judged on a trial, power goals derived in the
  physical plan (slice at most 51.6 mW, top at most 231.9 mW), RTL frozen
  at `4643241`.
- Both levels: SIGNOFF PASS with `--record`, within the goals (slice
  51.49 mW, top 231.33 mW, against 52.36 and 237.05 mW for release 2.0;
  on the tops of `70e5d71`, over a whole integration, the top drew 216.26 mW
  against 224.54 mW), abstracts equal to release 2.0's.
- Own checks: the slice's six and all but one of the top's pass, flat
  timing and the four-state, power-cycle, fault and hazard runs on both
  final netlists among them.
- `make signoff` runs whole runs side by side; CI passes with release
  2.1's groups.

Open in release 2.1:

- The top's timing views read up to 29.7 ps less slack than flat timing
  at the `scan_out` ports that pass a slice (`scan_out[15]`, slow setup),
  over the own check's 25 ps (`signoff/pending`).
- The power goals are not yet in the limits. Skipped accesses save power
  only in blanked pairs, which no sign-off figure counts.
- Two slice mutants touch only the SRAM wrappers' assertion flags.
- The hand-off views, the ten-configuration `make signoff` and the release
  follow.

Open in release 2.0 (*Radiometer back end releases*, *Open items and known
limits*):

- The dump collector's stage 0 mutant is equivalent at the ports, which the
  command's time-limited analysis leaves as a survivor in some draws.
- Slice cases use 256 of the 512 channels.
- Density and the voltage between one slice's supply pins are left to chip
  integration.

Open in releases 1.1 to 1.3, none for sign-off (*Radiometer back end
releases*, *Open items and known limits*):

- Slice 3's capture reset has no tree of its own, the scan-out clamps'
  enables are moved by scripted steps after repair (releases 1.1 and 1.3),
  and the spared slice's hold margin is 0.014 ns.
- Fault runs form a second bench, three slice and six top mutants survive,
  and release 1.3's clamp clear is timed to the reset pin only.
- Density and IR differences between one slice's pins are left to chip
  integration, and the 1.0 top keeps six Slt.c.TM2 markers
  (`signoff/pending`).

## Building and testing

The flow needs the sign-off command `signoff` (only SIGNOFF PASS signs off)
and the tools in `tools/` (*Tools*). CI calls `make ci` (all 72 checks
passed in 16 minutes at `79ec3a6`). `make signoff` signs off the eight
configurations of all four lines, `make metal_eco` builds release 1.3,
`make derivative` release 2.0 and `make low_power` release 2.1. Documents are in `doc/`, run records in `runs/`.
