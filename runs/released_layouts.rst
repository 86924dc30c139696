Rebuild of the released layouts after release 2.0's script changes
==================================================================

Release 2.0 reaches the shared layout scripts only through settings whose
defaults leave the 1.x lines as they were, and it changes one shared stage:
the top's finishing stage now hands the level's SRAM abstracts to the
supply check. That changes the stage's inputs, so every top reruns its
finishing stage. We recorded the digests of the eight released layouts'
final DEF and GDS (``releases/layouts.sha256``, written by
``scripts/layout_digests.py``) from the working build, whose final DEFs the
clean ``make signoff`` at ``55cc9d8`` had matched byte for byte and whose
files for the five layouts of releases 1.2 and 1.3 are the ones that their
signed-off reports list as inputs.

We then cloned commit ``9d561af`` and built the three lines as ``make
signoff`` does, at four threads, and compared (``make released_layouts``).
The first comparison, with plain SHA-256 sums, failed on one file::

  build/radiometer_backend_eco/6_final.gds: FAILED

The DEF of release 1.1 was equal, and the GDS differed in 4,336 bytes, all
of them in the times of the library and structure headers: release 1.1's
slit step rewrites the stream and stamps the time of its run, where the
merge of the other layouts writes zero. A rebuild can never give that
file's bytes, so the digests now hash a GDS with its header times set to
zero and every other byte as it is. The DEFs are hashed as they are.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - Final DEFs of the eight layouts
     - 8 of 8 equal
   * - GDS files, header times set to zero
     - 8 of 8 equal
   * - GDS files, plain SHA-256
     - 7 of 8 equal (release 1.1's GDS differs in header times only)

The own case ``released_layouts_changed`` changes one recorded digest and
must make the comparison fail on that file.

Release 2.0's clock tree step for its slices then changed the top's clock
tree stage and the shared clock procedures, through a setting that no 1.x
line sets. We rebuilt the three lines again from a clean clone of
``251effa``, in 8 minutes at four threads, and all 16 files were equal
(``layout digests: 16 of 16 equal, PASS``).

Release 1.3's stages had not counted ``spares/flow/clamps.tcl``, the
placement script of the spared top's clamp register, among their inputs, so
a change there would not have rebuilt them. With the file added, every stage
of both spared levels saw new inputs, and ``make GRADE=125 SPARES=1
LEVEL=radiometer_slice finish views``, then ``make metal_eco``, rebuilt them
from the floorplan on, in the working build, in 10 minutes. The metal-only
ECO's stages then found the spared top's final database unchanged and only
its last stage ran again. ``make released_layouts`` compared the ten
layouts, release 2.0's two among them after their digests were added from a
clean clone's rebuild (``make derivative`` at ``79e006d``, equal to the
signed-off layouts)::

  layout digests: 20 of 20 equal, PASS
