Reference model
===============

The reference model is a NumPy program that returns what ``srf_engine`` and ``force_tile`` return, bit for bit,
from the packets and row bus items of the Interface chapter. It also builds the octrees, the clustered workload and
the configuration that the testbenches send, and it estimates sustained throughput cycle by cycle. ``make model``
runs the model's self-checks and then regenerates every case in ``tests/cases/``. It needs Python 3 and NumPy.

=========================== ===========================================================================
file                        contents
=========================== ===========================================================================
``model/fp24.py``           FP24 rounding, conversion, add, multiply, compare and fixed-point conversion
``model/kernel.py``         kernel parameters and the 32-segment value and slope table
``model/tree.py``           octree builder, walk thresholds, walk decisions
``model/engine.py``         packet and item encoding, function-level engine and tile, workload, groups
``model/throughput.py``     cycle-level throughput estimate
``model/gen_cases.py``      writes the test cases
``model/test_model.py``     self-checks, ending with a line ``N passed, N failed``
=========================== ===========================================================================

Number formats
--------------

FP24 follows the Arithmetic section of the Interface chapter. The model holds two implementations of it. The scalar
one forms every result as an exact rational number and rounds it to 16 significant bits, to nearest with ties to
even, then flushes results below 2\ :sup:`-126` to +0 and saturates results of 2\ :sup:`129` or more. The self-checks
use it as the reference. The vector one, used for the test cases, works on float64 arrays. It is exact because every
FP24 value and every product of two FP24 values is exact in float64, and because a sum that float64 has to round
comes from operands whose exponents differ by more than 36, so the smaller operand lies far below any midpoint of the
16-bit rounding. The self-checks compare both implementations on 4,000 random operand pairs, on every sum of a
value near one with a small value of either sign, and on every interaction of a test set.

Positions are unsigned 32-bit fractions of the box. A separation is the 32-bit wrapped difference read as a signed
integer, so a difference of exactly 2\ :sup:`31` becomes -0.5 box. A force term is rounded to an integer with ties to
even, saturated to +/-(2\ :sup:`47` - 1), and accumulated modulo 2\ :sup:`48`.

Kernel and configuration
------------------------

The kernel is the short-range part of an erfc force split with Plummer softening, in units where the box is 1 and
G is 1:

g(r) = [erfc(r / 2r\ :sub:`s`) + r / (r\ :sub:`s` sqrt(pi)) exp(-r\ :sup:`2` / 4r\ :sub:`s`\ :sup:`2`)] /
(r\ :sup:`2` + eps\ :sup:`2`)\ :sup:`3/2`

Segment k of the table covers r\ :sup:`2` from k x 2\ :sup:`S-5` to (k+1) x 2\ :sup:`S-5`. Its value v[k] is
g at the segment base and its slope s[k] is the difference to the next base divided by the segment width, both
rounded to FP24. The generator refuses a table entry that lies within 10\ :sup:`-9` of a rounding midpoint, so a
last-bit difference in the host's ``erfc`` cannot change a committed word.

======================== ======================== ==================================================================
parameter                value                    reason
======================== ======================== ==================================================================
split radius r\ :sub:`s` 5/128 box                1.25 cells of a 32\ :sup:`3` long-range mesh, the usual TreePM
                                                  choice
cutoff                   4.5 r\ :sub:`s` = 45/256 the short-range force there is 1.75% of the Newtonian force, and
                                                  its square 2025/65536 is exact in FP24
span exponent S          -5                       2\ :sup:`-5` is the smallest power of two above the squared cutoff
                                                  (0.0309), so 99% of the table is in use
softening eps            3/64 box                 with 32 equal segments in r\ :sup:`2` the table error depends only
                                                  on eps / r\ :sub:`s`, and 1.2 r\ :sub:`s` keeps it within 6.5%
force scale F            32                       keeps 7 bits below saturation for the largest possible sum
opening angle theta      0.5                      a common choice for a monopole walk
bucket size              16                       the smallest size for which the workload fits in 256 nodes
======================== ======================== ==================================================================

The tabulated factor is within 6.5% of g(r) everywhere below the cutoff, and within 2.8% for r at or above eps.
The largest errors lie in segment 0, where g changes fastest. A smaller softening would need a finer first segment.
At eps = 1/32 the error in segment 0 reaches 25%.

The walk accepts disjoint subtrees, so each unit of mass enters the force sum of an i-particle at most once, and the
magnitude of a force is at most the total mass (1) times the largest value of g(r) r, which is 167. With
F = 32 that is below 2\ :sup:`40`, 7 bits under the saturation limit. A single particle at the cutoff contributes
about 2\ :sup:`-11`, whose FP24 resolution (2\ :sup:`-26`) is 6 bits coarser than the accumulator's. The largest
force of the workload is 2\ :sup:`36.8` accumulator units.

The walk thresholds are converted to units of 2\ :sup:`-32` box\ :sup:`2`, rounded up and saturated to
2\ :sup:`32` - 1. The skip threshold of level L is (cutoff + sqrt(3) x 2\ :sup:`-L`)\ :sup:`2`, since a particle of
the cell lies within the cell's diagonal of its center of mass. Rounding up and the truncation in the distance
measure both keep the skip test conservative. The emit threshold is (2\ :sup:`-L` / theta)\ :sup:`2`. Levels 0 and
1 are never skipped or emitted, because the distance measure cannot exceed 3 x 2\ :sup:`30`.

===== ============== ==============
level skip           emit
===== ============== ==============
0     4294967295     4294967295
1     4294967295     4294967295
2     1591844055     1073741824
3     660950636      268435456
4     346498870      67108864
5     227021723      16777216
6     176720334      4194304
7     153928935      1048576
8     143123060      262144
9     137867578      65536
10    135276701      16384
11    133990479      4096
12    133349672      1024
13    133029844      256
14    132870074      64
15    132790225      16
===== ============== ==============

Trees and groups
----------------

The builder splits a cell while it holds more than the bucket size and its level is below 15. Children are taken in
octant order (x in bit 0, y in bit 1, z in bit 2 of the octant number) and nodes are numbered depth first, so the
subtree of node n is n to skip(n) - 1. Particles are renumbered in tree order and every leaf names a contiguous range.
A node's center of mass is the mass-weighted mean of its particles rounded to the nearest integer, and its mass is
the FP24 rounding of the exact sum. The workload tree has 241 nodes, 203 of them leaves, and its deepest level is 7.
With a bucket of 8 it would need 435 nodes and with 12 it would need 326.

A group is a run of 48 consecutive particles in tree order (8 x tiles per row in general), the last one partial when
the particle count is not a multiple. Its box is, on each axis, the shortest wrapped interval that holds every
member. For an interval that starts at a and has width w, the center is a + floor(w/2) modulo 2\ :sup:`32` and the
half-width is w - floor(w/2).

A tree of 256 nodes and 1,024 particles can hold a leaf of at most 1,007 particles. Every node holds at least one
particle, a node has at most eight children one level down, and levels end at 15, so a tree with L leaves has at most
1 + 8 + 14L nodes. 256 nodes need at least 18 leaves, and the other 17 leaves hold one particle each. The capacity case
builds exactly that tree. Its 17 single particles sit at the end of chains of single-child nodes down to level 15,
and the 1,007-particle leaf lies in a cell of level 10.

Workload
--------

The clustered workload holds 1,024 particles of mass 2\ :sup:`-10`. It is drawn with Python's ``random.Random(1024)``
and with arithmetic that is exact under IEEE 754 (the cube root is a fixed number of Newton steps), so the positions
do not depend on the NumPy or C library version. Four Plummer spheres are placed at random centers. Their radii are
drawn up to 95% of the enclosed mass, which is 5.4 scale radii, and the remaining particles are uniform in the box.
A coordinate x is stored as floor(x x 2\ :sup:`32`) modulo 2\ :sup:`32`.

=============== =========== ==============
component       particles   scale radius
=============== =========== ==============
clump 1         225         0.012
clump 2         174         0.020
clump 3         133         0.030
clump 4         102         0.045
background      390         uniform
=============== =========== ==============

Test vectors
------------

Every case is a folder of ``tests/cases/``. A file ``GENERATED`` in each folder names the command that writes it.
The hex files hold no comment lines, so a line number is also a beat or item number.

======================== =======================================================================================
file                     contents
======================== =======================================================================================
``fabric.hex``           fabric beats in order, 32 hex digits a line
``expected.hex``         result words, 17 hex digits a line (kind in bits 65:64); for each group its 3N force
                         beats sorted ascending by their 66-bit value, then its marker
``items.hex``            tile cases: row bus items in launch order, 33 hex digits a line; loads carry hop count 0
``expected.hex`` (tile)  tile cases: 16 hex digits a line; for each end mark its result beats sorted ascending,
                         then the separator ``ffffffffffffffff``
``summary.txt``          ``key value`` lines
======================== =======================================================================================

The summary of a top case gives ``beats``, ``groups``, ``words``, ``interactions`` (the sum over groups of sources
times i-particles), ``sources``, ``first_group_beat`` (the 0-based line of the first group header), and the
estimate's ``estimated_window_cycles``, ``estimated_step_cycles`` and ``estimated_sustained_pct`` at 6 tiles per
row. A tile case gives ``items``, ``end_marks``, ``beats``, ``lines``, ``sources`` and ``pairs``.

============ ================================================ ===== ====== ===== ============ =============
case         contents                                         beats groups words interactions window cycles
============ ================================================ ===== ====== ===== ============ =============
``smoke``    40 particles, a 37-node tree, groups of 5 and 3    230      2    26          206           300
``workload`` the clustered workload, 22 groups of 48, the     2,698     22 3,094      622,544        53,791
             last of 16
``partial``  the same generator with 1,000 particles, a group 2,664     22 3,034      595,712        52,141
             of four behind the first group, last group of 40
``empty``    a far group of 16 that accepts no source,          503      3   339       19,200         2,151
             between two groups of 48
``capacity`` 256 nodes, 1,024 particles, a leaf of 1,007,     1,810      4   484      162,928        16,735
             four groups
``wrap``     clumps on the box corner, edges and faces,         818      8   938       75,544         7,820
             groups across the edges
``reconfig`` groups, a new kernel (S = -6, F = 34, theta =    4,108     22 2,890      208,708        24,948
             0.7), groups, a new tree and particles, groups,
             then the deciding thresholds, the cancelling
             table and the clamp thresholds of the
             verification chapter
``bigleaf``  a group whose last accepted node is a leaf of      739      2   290       24,864         2,880
             152 particles, then a particle packet over that
             leaf and the same group again
============ ================================================ ===== ====== ===== ============ =============

The figures are those of the summaries in ``tests/cases/``. The window cycles are the throughput estimate's, at 6
tiles per row, from the first group header to the last result word.

The tile case ``tile_basic`` sends the configuration, an end mark with no group, and then two groups. The first fills
four slots and its 34 sources include a self-interaction, a separation of 2\ :sup:`31`, a squared distance equal to
the cutoff and one just below it, a segment base, zero masses (also with E = 0 and a nonzero fraction) and the
largest FP24 mass, whose terms saturate and wrap the accumulators. The second fills slots 1 and 3 at the box corner.
The case ``tile_r1`` sends an end mark and a new kernel table right behind a group's last source, a group that uses
the new table, and the old table right behind that group's last source, ahead of its end mark.

Throughput estimate
-------------------

The estimate runs the packet stream through a cycle-by-cycle model of the top at ``core_clk``, with the walk
decisions and source counts of the function-level engine. The fabric port takes one beat per ``fab_clk`` cycle and
the result port sends one word per ``fab_clk`` cycle, and both clocks are placed on a common time line. In the
walk, four contexts share one node read a cycle, a context reads its next node nine cycles after its last read, and
a context that opens an internal node hands the rest of its range to a free context. Emitted nodes, leaf ranges and
the end-of-group entry enter one ordered work queue. The leaf expander reads one particle a cycle into the source
FIFO. The row feed sends one source-lane item per four-cycle frame to both rows, and three loads per frame to each row
once the previous start mark has left the row's last tile. The start mark follows the group's loads, and the end mark
waits until every result of the group before has reached the result capture. An end mark empties each tile's
accumulators into its result buffer when it reaches the accumulate stage, and the beats move west one hop a cycle,
each tile inserting its own when the stage from the east is empty. Packets other than groups wait until the engine
is empty.

============================== ======= ==================================================================
parameter                      value   note
============================== ======= ==================================================================
walk contexts, walk step       4, 9    specification's limit for the step
work queue                     8       entries (node, leaf range or end of group)
source FIFO                    16
load queue                     4       per row
fabric and result FIFOs        8       each, with a 3-cycle crossing
interaction pipeline           25      stages from a pair's entry to its accumulate stage
particle read                  2       cycles from the expander's read to the source FIFO
============================== ======= ==================================================================

Sustained throughput is the interactions over the built peak (one per tile per cycle) times the cycles from the
arrival of the first group header to the departure of the last result word. The step figure counts from the first
configuration beat, so it includes the configuration, tree and particle packets. Groups hold 8 x tiles per row
i-particles, so the workload is split into more groups at the smaller counts. All figures below are model estimates,
produced by ``python3 model/throughput.py`` (``make model-throughput``).

====== ===== ====== ===================== ============ ========= ======= ========= ======== ======= ======
tiles  group groups sources min/mean/max  interactions in cutoff window  sustained of 16    step    step %
====== ===== ====== ===================== ============ ========= ======= ========= ======== ======= ======
16     64    16     468 / 656.4 / 914     672,192      18.2%     42,542  98.8%     98.8%    44,861  93.6%
14     56    19     427 / 651.4 / 909     669,872      18.3%     49,859  96.0%     84.0%    52,174  91.7%
12     48    22     430 / 607.1 / 860     622,544      19.6%     53,791  96.4%     72.3%    56,102  92.5%
====== ===== ====== ===================== ============ ========= ======= ========= ======== ======= ======

The column "of 16" gives the same interactions over 16 per cycle. At 16 tiles the rows lose about two frames a group
to the start and end marks, and the walk, the expander and both ports never hold the rows up. A group needs about 70
sources to keep the rows busy, because its end mark waits for the 193 result words of the group before, and the
result port needs about 256 core cycles for them. The figures do not move when the work queue or the result FIFO
is given 4 or 16 entries instead of 8. At 14 and 12 tiles the last group is partial (16 of 56 and 16 of
48 i-particles) and still takes a full pass of its sources.

Only 18% of the pairs lie within the cutoff. Groups of consecutive particles in tree order spread over up to half
the box on an axis where the background is sparse, and every particle of an opened leaf is a source, so most pairs
end with a zero factor.
