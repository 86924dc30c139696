First synthesis of the 512-channel derivative
=============================================

We synthesized both levels of release 2.0 from the derivative's patched RTL
(``make CHANNELS=512 LEVEL=<level> synth``, commit ``f95ba9b``) and counted
the cells against the plan's estimates, slice 17,000 and top 13,000 of its
own. The estimates count placed cells with scan, tree, repair and spares, so
the synthesized count sits well below them, as it did in 1.x.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area without macros (um\ :sup:`2`)
     - Same level in 1.x
   * - Slice
     - 12,812
     - 2,366
     - 216,365
     - 12,750 cells, 214,360 um\ :sup:`2` (release 1.0)
   * - Top
     - 9,438
     - 2,702
     - 192,777
     - 9,353 cells, 191,199 um\ :sup:`2` (release 1.1)

Only the memories grow, so the logic adds 0.5% in the slice and 0.9% in the
top: one bit on every channel register and address, and the 1.3 clamp clear.
The synthesis reports no count by unit and keeps names only on registers,
so the split below gives each cell to the unit whose registers it feeds.
It is an estimate.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Cells
     - Top unit
     - Cells
   * - detection
     - 4,630
     - stream formatter
     - 1,595
   * - correction
     - 3,978
     - dump collector
     - 1,254
   * - difference, cross, total accumulators
     - 649, 636, 619
     - register file
     - 938
   * - BIST
     - 531
     - coefficient table
     - 871
   * - statistics
     - 454
     - register port
     - 853
   * - slice-level registers
     - 449
     - readout buffer
     - 819
   * - sequencer
     - 426
     - adaptation
     - 581
   * - delay lines
     - 427
     - memory BIST
     - 512
   * -
     -
     - power sequencer
     - 417
   * -
     -
     - isolation, four slices
     - about 4 x 243
   * -
     -
     - phase sequencers
     - about 4 x 150

After routing (run record *Outline of the 512-channel derivative*) the
slice holds 16,720 cells, within 2% of its estimate, and the top 14,717,
13% over. The top's difference is the clamp strips' 456 clamps with their
buffers, 27 spare clusters (378 cells) and the repair of a die 33% larger
than 1.x's. The physical plan now takes 14,700 for the top (*Radiometer
back end physical plan*, *Release 2.0: the 512-channel derivative*). No
function was added or cut for the count.

Every macro's read data drives flop D pins with no gate between, in both
netlists, which the watched-path reports rely on.
