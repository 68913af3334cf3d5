=====================================
Trial synthesis at 24 entries (run 1)
=====================================

The first synthesis of the whole RTL (commit 5f5a778) at the planned 24 swap entries, taken through the floorplan, the scan swap and stitch, and global placement with eight threads. Its purpose was to count cells and set ``SWAP_ENTRIES``.

Synthesis gave 48,453 cells with 13,378 registers and 10,375 um2 of Liberty area including the macros. Global placement held 58,453 instances, of which 3,258 were well taps, so 55,195 placed cells: well over the 50,000 that the size should come nearest to. A second and a third synthesis at 16 and 20 entries (same script, the parameter overridden, not kept) gave 38,256 and 42,535 cells, so each entry costs about 1,275 cells, against the plan's estimate of 750.

.. list-table::
   :header-rows: 1

   * - Entries
     - Synthesized cells
     - Registers
   * - 16
     - 38,256
     - 11,427
   * - 20
     - 42,535
     - 12,430
   * - 24
     - 48,453
     - 13,378

Placement adds port buffers, the scan-enable tree and the placer's repairs, about 6,700 cells at 24 entries, and the clock tree, timing repair and hold buffers will add several thousand more. At 16 entries that gives about 45,000 cells after placement and roughly 50,000 at the end, the nearest of the allowed sizes. ``SWAP_ENTRIES`` is set to 16 from commit bbbc828.

Timing after global placement at SS met in every group (worst core slack +16 ps, a half-cycle scan path into the descriptor queue's falling-edge registers), although synthesis had estimated misses of 120 to 280 ps with its allowance for the clock tree. The synthesis estimate named half-cycle paths into the staging buffers' falling-edge registers; they have over 250 ps of slack after placement, but they will lose part of the tree's latency to derates and stay on the list to watch after the clock tree.

The placement picture showed the staging macros in one row flush with the south edge, the descriptor-queue pair at the north edge and the channels between the staging pairs a quarter full.
