Track merger specification
==========================

The track merger receives tracklets from five detector stacks of six layers
each over 30 LVDS lanes, builds track candidates per stack, removes the
duplicates that straddle the four stack boundaries and sends the 16 tracks of
highest transverse momentum over four LVDS lanes and a forwarded clock. The
device is an LFE5U-85F, speed grade 8, in the CABGA381 package. This document
describes the design as it is built. Port, pin and register details are in
``interface.rst``.

Rates
-----

Every rate follows from the 40 MHz machine reference and the 400 Mb/s lane
rate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Bit period
     - 2.5 ns
     - 1 / 400 Mb/s
   * - Frame
     - 160 bits, 400 ns
     - 16 reference cycles of 25 ns
   * - Lane clock cycles per frame
     - 40
     - 100 MHz, 4 bits per cycle after 1:4 gearing
   * - Edge clock
     - 200 MHz
     - DDR sampling, 2 bits per cycle
   * - Core cycles per frame
     - 48
     - 120 MHz is 3 times the reference
   * - Fixed latency
     - 400 bit periods
     - 40 reference cycles, 1000 ns, 120 core cycles
   * - Tracklets per event
     - at most 120
     - 30 lanes of at most 4, 24 per stack
   * - Events in flight
     - 2.5
     - 1000 ns of latency over 400 ns per event

All reference-family clocks repeat every 50 ns, which is 6 core cycles,
5 lane cycles, 10 edge cycles and 2 reference cycles. Every unit on the
event path accepts a new event every 48 core cycles.

Frames
------

Every lane, input and output, carries back-to-back frames of 160 bits. A frame
is sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 159:144
     - header
   * - 143:112
     - payload word 0
   * - 111:80
     - payload word 1
   * - 79:48
     - payload word 2
   * - 47:16
     - payload word 3
   * - 15:0
     - CRC

Payload words at and beyond the header's count are sent as zero. The CRC is
CRC-16/CCITT-FALSE: polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value
0xFFFF, no reflection and no final XOR, computed over frame bits 159 down to
16 in transmission order. The check value of the ASCII string ``123456789``
is 0x29B1.

Input header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 15:10
     - sync
     - always 101101
   * - 9:7
     - count
     - tracklets in the frame, 0 to 4; 5 to 7 is a frame error
   * - 6:2
     - tag
     - event tag, increments by one per frame modulo 32
   * - 1:0
     - flags
     - bit 1 set by the sender when it truncated to four tracklets, bit 0
       reserved

Tracklet
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:19
     - position y
     - 13-bit two's complement
   * - 18:12
     - deflection dy
     - 7-bit two's complement
   * - 11:8
     - pad row
     - 0 to 15
   * - 7:0
     - particle identification
     - unsigned, carried but not used

Track
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - 31:24
     - inverse transverse momentum (q/pt)
     - C >>> 4, 8-bit two's complement
   * - 23:17
     - position at the reference plane
     - Y0 >>> 7, 7-bit two's complement
   * - 16:13
     - angle
     - A >>> 3, 4-bit two's complement
   * - 12:10
     - stack
     - 0 to 4
   * - 9:6
     - pad row of the seed tracklet
     - 0 to 15
   * - 5:4
     - layer count minus four
     - 0 to 2
   * - 3:0
     - spare
     - zero, reserved for the quality field

Here and below ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity, and ``sat N`` clamps a two's complement value to N bits.

Output header
~~~~~~~~~~~~~

Output lane q (0 to 3) carries the tracks of ranks 4q to 4q+3, counted from
zero. Its header has the input layout, with the count of tracks on that lane,
the event tag of the event and two of the error summary flags.

.. list-table::
   :header-rows: 1

   * - Lane
     - Flag bit 1
     - Flag bit 0
   * - 0
     - lane dropped
     - reference relock
   * - 1
     - latency step
     - finder overflow
   * - 2
     - table written during the event
     - late result
   * - 3
     - more than 16 survivors
     - zero

The finders and mergers work from copies of the window, weight and
threshold registers, and a copy takes a host write one core cycle after the
register that the host reads back. The table-written flag covers that cycle,
because it marks the events in flight for 256 core cycles after any window
or merge write.

Event path
----------

Projection
~~~~~~~~~~

Each stack has one projection unit. The geometry table of a stack holds one
36-bit entry per layer l and pad row r at address 16l + r.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:24
     - GY, gain, 12-bit unsigned, 2048 is unity
   * - 23:10
     - OY, offset, 14-bit two's complement
   * - 9:0
     - GA, lever arm to the reference plane, 10-bit two's complement

For a tracklet (y, dy, r) in layer l the unit computes::

   Yl = sat14(((y * GY) >>> 11) + OY)
   Yr = sat14(Yl + ((dy * GA) >>> 4))
   A  = dy

Yl is the position at the layer in sector coordinates and Yr the position
extrapolated to the reference plane. The unit has four parallel paths of two
multipliers each, and every path reads its own copy of the table.

Track finder
~~~~~~~~~~~~

The finder of a stack sees the 24 tracklet slots of the event, indexed
i = 4l + k for layer l and frame position k. It seeds candidates from layers
0, 1 and 2, because every set of four layers out of six contains at least one
of them.

1. Seeds are taken in index order, i = 0 to 11. A seed that is marked used,
   or whose slot is empty, is skipped.
2. For a seed s in layer ls, every other layer l contributes the tracklet j
   that satisfies ``|Yr(j) - Yr(s)| <= WY(l)`` and ``|A(j) - A(s)| <= WA(l)``
   with the smallest ``|Yr(j) - Yr(s)|``, and the lowest k among equals. The
   windows WY (10 bits) and WA (6 bits) are registers per layer.
3. The layer mask m holds ls and every layer that contributed. When m has at
   least four layers, the seed makes a candidate. The seed and every member
   are then marked used. A member that is already used can still join a later
   candidate; only seeds are checked against the marks.
4. The first six candidates leave the finder, numbered 0 to 5 in seed order.
   A seventh or later sets the finder overflow flag and is discarded.

Each candidate is fitted with coefficients from the stack's momentum table.
The table of layer l holds one 36-bit entry per mask m: CB in bits 35:18 and
CY in bits 17:0, both 18-bit two's complement. Over the layers l in m::

   C     = sat12((sum CB(m,l) * Yl(l)) >>> 12)
   Y0    = sat14((sum CY(m,l) * Yl(l)) >>> 12)
   chi2f = min((sum (Yr(l) - Y0)^2) >>> 6, 4095)

C is the inverse transverse momentum q/pt and Y0 the position at the
reference plane, both from a linear fit of the layer positions. The
candidate also carries the seed's angle A and pad row, its layer count n, and
Z = 16 * stack + seed row.

Boundary duplicate merger
~~~~~~~~~~~~~~~~~~~~~~~~~

Boundary b (0 to 3) lies between stacks b and b+1. Its merger forms all
36 pairs of a candidate i of stack b with a candidate j of stack b+1. Each
candidate's parameters P = (Y0, C, A, Z) are scaled once with the
boundary's weight registers SW(b,k), 12-bit unsigned::

   Q(k)  = sat18((P(k) * SW(b,k)) >>> 6)
   D(k)  = sat18(Q(k,i) - Q(k,j))
   chi2m = min((sum D(k)^2) >>> 8, 2^24 - 1)

The pair is a duplicate when both candidates are valid and chi2m is below the
boundary's threshold register THR(b), 24 bits. Scaling takes 48 products and
the pairs 144, so the eight multipliers of a merger finish in 24 issue cycles.

Candidates are ranked by one total order: more layers first, then the smaller
fit chi-square chi2f, then the lower stack, then the lower candidate number.
Duplicates are resolved across all four boundaries in that order. A candidate
survives unless a surviving candidate ranked before it is its duplicate, so a
removed candidate removes no other. Chains of any length resolve the same
way in the model and the RTL. The RTL evaluates the rule as a fixed-point
iteration on the 30 candidates, which reaches the ordered result after at
most 30 steps because every step settles at least the first unsettled
candidate.

Merger with pair weights
~~~~~~~~~~~~~~~~~~~~~~~~

The model holds a second set of finder and merger rules that the RTL does
not build yet. It is selected by the options ``exclusive``,
``pair_weights`` and ``layer_test`` of ``model.event`` and meets the
close-pair target, which the rules above miss
(``runs/model_merge_attempt3.md``). It addresses the two causes of the
misses found so far. The finder fills a layer with a close partner's
tracklet, mostly where the particle's own tracklet is missing, and the
weights SW assume the errors of an average candidate for every pair.

With exclusive members the tracklet chosen in step 2 of the finder is
dropped when it is already marked used, before the four-layer test. The
next nearest tracklet of that layer is not tried, so a tracklet belongs to
at most one candidate.

The merger compares a pair on Y0 and C only, with weights chosen by the
layer counts of its two candidates. The class k of a pair is 0 to 5 for
the layer counts (4, 4), (4, 5), (4, 6), (5, 5), (5, 6) and (6, 6), in
either order. PW(b,k,t) is a 12-bit unsigned weight for t = Y0 and C::

   Q(t,i,k) = sat18((P(t,i) * PW(b,k,t)) >>> 6)
   D(t)     = sat18(Q(t,i,k) - Q(t,j,k))
   chi2p    = min((D(Y0)^2 + D(C)^2) >>> 8, 2^24 - 1)

A and Z become windows. The pair is a duplicate when both candidates are
valid, ``|A(i) - A(j)| <= MWA(b)``, ``|Z(i) - Z(j)| <= MWZ(b)``, and
either chi2p < PTHR(b) or the layer test passes.

The layer test compares the members directly. Two copies of one particle
see the same track, so their Yl agree layer by layer within the position
error, while one wrong member moves the fitted Y0 and C of its candidate by
several standard deviations. Over the layers that both candidates hold,
d(l) = Yl(i,l) - Yl(j,l). The layer with the largest \|d(l)\| is left out,
the lowest layer among equals, and K layers remain. The test passes when K
is at least 3 and the sum of the K remaining d(l) has a magnitude of at
most LB(b,K), for K = 3, 4 and 5. A close partner is offset by 7.5 to 15
counts at the reference plane and by about as much at every layer, so the
sum grows with K for a partner but only with the square root of K for a
duplicate.

The resolution, the rank order and the sort are unchanged. The RTL change
that the rules need is:

- Each merger scales every candidate for the three layer counts that its
  partner can have, 12 x 2 x 3 = 72 products, and squares two differences
  per pair, 72 products. The 144 products need 18 issue cycles on the 8
  multipliers against 24 for the 192 products of today, so no multiplier
  is added and the merger needs no more cycles. A schedule that overlaps
  the scaling with the squares could give cycles back to the budget, but it
  has not been worked out.
- A pair lane reads 36 bits of scaled parameters per candidate (Y0 and C
  for the partner's class) instead of 72, so one block RAM per lane and
  side holds them instead of two.
- The merger receives the layer count and the six member Yl of every
  candidate, 84 bits more per candidate and 2,520 more wires from the five
  finders into the middle of the device. Stored beside the scaled
  parameters, the Yl words take three block RAMs per lane and side, 16 per
  merger instead of 8 and 187 of 208 in the device. Each of the two pair
  lanes gets a layer test unit with six 15-bit subtractors, a search for
  the largest magnitude, an adder tree and a compare. By a hand count that
  is about 400 logic cells per lane in three register stages, which run
  beside the multiplier pipeline, or about 3,200 for the four mergers.
- The finder drops held members in its resolve cycle, about 50 logic cells
  and one cycle per stack.
- PW (12 bits), PTHR (24 bits), MWA (6 bits), MWZ (5 bits) and LB (8 bits)
  replace SW and THR as host registers of each boundary. The defaults are
  given under weights and threshold.

Momentum sort
~~~~~~~~~~~~~

The survivors are ranked by ``|C|`` ascending, which is transverse momentum
descending, and ties go to the lower global index 6 * stack + candidate
number. The 16 first are kept. The sort carries only the 12-bit key and the
5-bit index. It is a sorted array of 16 entries into which two candidates are
inserted per cycle in index order, so a new candidate goes ahead of an entry
only on a strictly smaller key. When more than 16 candidates survive the
lane 3 flag is set.

Event tag
~~~~~~~~~

Every event has an expected tag T. The source lanes of an event are the
enabled lanes that are aligned, have a good CRC and carry the event's
number. When more than half of them carry one tag, that tag is T.
Otherwise T is the held tag, which is the T of the event before plus one.
An event with neither has tag 0. A lane whose tag differs from T is dropped
for that event, so a single faulty lane never sets the tag of the others.

Latency budget
--------------

The budget is in core cycles from the last input bit at the pins to the first
output bit at the pins. Each unit's latency is a parameter of
``rtl/core/tm_budget.vh``, where an elaboration-time check requires the sum
with the pad to be 120.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parameter
     - Core cycles
   * - Lane receive, from the last bit at the pins to the lane buffer write
     - ``LAT_LANE_RX``
     - 10
   * - Crossing margin and slot read, from the launch to start
     - ``LAT_LAUNCH``
     - 3
   * - Projection
     - ``LAT_PROJ``
     - 10
   * - Track finder
     - ``LAT_FINDER``
     - 32
   * - Candidate registers where the finders' outputs leave the stacks
     - ``LAT_REGION``
     - 1
   * - Boundary merger with duplicate resolution
     - ``LAT_MERGER``
     - 38
   * - Top-16 sort
     - ``LAT_SORT``
     - 16
   * - Output buffer, crossing, framer and serializer to the pins
     - ``LAT_OUTPUT``
     - 10
   * - Pad
     - ``LAT_PAD``
     - 0
   * - Total
     - ``LAT_TOTAL``
     - 120

The finder takes two and the merger with the resolution twelve cycles more
than the plan's first estimate, and the cycles come from the reserve, which
is used up. The mergers need 27 cycles for their 24 multiplier issue slots,
the multiplier registers and the pair decision. The resolution then needs a
load cycle and 24 fixed-point steps for the longest possible chain of 25
candidates, at 2.5 steps per cycle.

The launch stage is where the latency has room. The payload words are held
from cycle 2 after the launch, and the projections take ``trk_valid``
only in their load cycle, ``LAT_PROJ`` - 1 cycles after start. The lane
checks therefore run beside the projection and need only

   7 <= ``LAT_LAUNCH`` + ``LAT_PROJ`` - 1

because they are loaded in cycle 7 after the launch. Start could come in
cycle 2. It comes in cycle 3, which pays for the region register and keeps
the summary write in the cycle ``launch`` + 3 + 10 + 32 + 1 + 38 + 16 =
``launch`` + 100, as before. The output domain places the frame at E + 400
and captures the summary at a fixed time after E, so the latency at the pins
stays exactly E + 400 bit periods for every event. One cycle of the launch
stage remains free. A later stage that needs another cycle takes it from
``LAT_LAUNCH``, down to 2, and the summary write stays at ``launch`` + 100.

The tag and the count reach the lane buffer only in the status word, which
is written at the frame end, so no lane check can run before E with the
present slot layout. Payload words carry zeros in bits 35:32.

Event generator
---------------

The model's generator (``model.generator``) makes events with truth for the
unit vectors, the top-level testbench and the efficiency run. Every event is
fixed by a seed and its index, so events can be made in any order and in
parallel. The default tables (``python3 -m model.gen_tables``) are derived
from the same detector description.

Detector description
~~~~~~~~~~~~~~~~~~~~

Tracks come from the vertex and follow y = phi x + kappa x^2 / 2, the
circle to second order, with kappa = 0.0015 q/pt per cm in a 0.5 T field.
x is the radius and y the sector coordinate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Layer radii, layers 0 to 5
     - 300.0, 312.6, 325.2, 337.8, 350.4, 363.0 cm
   * - Reference plane
     - x = 331.5 cm
   * - Pad rows
     - 16 per stack, 8 cm pitch
   * - One count of y, Yl, Yr and Y0
     - 160 um
   * - One count of dy
     - 250 um of deflection over a 3 cm drift, a slope of 1/120
   * - One count of C
     - 2^-10 c/GeV, so C = 1024 q/pt
   * - Acceptance
     - \|y\| <= 60 cm at every layer, pt >= 1 GeV/c

With pt of at least 1 GeV/c, \|C\| stays below 1024 plus the fit error, well
inside 12 bits.

Each chamber has a gain error of up to 0.2%, an offset of up to 0.8 mm and
a rotation of 0 or +-0.4 mrad, which shifts y by up to 0.24 mm at the outer
pad rows. The geometry table undoes them: GY = 2048 (1 + gain), OY is the
chamber offset seen from the pad row in counts, and GA = 16 times the lever
arm to the reference plane (262, 157, 53, -53, -157, -262 for layers 0 to
5). Layer 6 and 7 entries are zero.

The momentum table of a mask with at least four layers holds the
least-squares fit of the layer positions Yl to the vertex track model,
scaled by 4096: CB gives C and CY gives the track position at the reference
plane, Y0. We fit the vertex model rather than a free straight line because
the intercept of a straight line at the reference plane depends on the
mask through the track's curvature, by up to 22 counts at 1 GeV/c, and two
copies of one particle found with different masks would then not merge.
Masks with fewer than four layers are zero. All stacks share one table,
because their radii are the same.

Particles and measurement
~~~~~~~~~~~~~~~~~~~~~~~~~

- q/pt is uniform in +-1 c/GeV and the position at the reference plane is
  uniform inside the acceptance.
- Each layer is seen with a probability of 95%.
- The tracklet position has a Gaussian error of 400 um and the deflection one
  of 0.8 counts. Both are rounded to counts and saturated to their fields.
- The particle identification byte is random and is not used.

Under these resolutions a six-layer candidate has standard deviations of
1.07 counts in Y0, 3.15 counts in C and 0.85 counts in A, rounding
included.

Event kinds
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Share
     - Particles
     - Noise tracklets per lane (mean)
   * - empty
     - 3%
     - 0
     - 0
   * - sparse
     - 22%
     - 1 to 4
     - 0.05
   * - typical
     - 45%
     - 5 to 12
     - 0.2
   * - dense
     - 20%
     - 13 to 20
     - 0.4
   * - full
     - 10%
     - 8 to 20
     - every lane topped up to four

A sender with more than four tracklets sends four and sets header flag
bit 1. Noise tracklets are uniform in position, deflection and pad row.

Duplicates and close tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator does not model the z geometry of the stack edges. A particle
is seen in one stack, or independently in a chain of two stacks (20%) or
three stacks (7%), each copy with its own measurement errors and layer
losses. The seed rows of a chain are 13 to 15 in its lowest stack, 0 to 2 in
its highest and 7 or 8 in a middle stack, so Z of neighbouring copies
differs by 1 to 5 in a chain of two and by 8 to 11 in a chain of three.

A particle gets a close distinct partner with a probability of 15% (30% in
dense events, 20% in full ones). The partner of a particle seen in one stack
sits in the neighbouring stack at the facing edge rows in 70% of the cases,
which gives the Z differences of a true chain of two, and otherwise shares
the particle's stack. The partner of a chain shares one of its stacks. The partner's
position at the reference plane differs by 5 to 10 standard deviations of
the Y0 difference of two candidates (uniform, 1.51 counts each) and its q/pt
by up to one standard deviation of the C difference.

Lane faults
~~~~~~~~~~~

In 4% of the events one lane carries a fault. Either one header or payload
bit is flipped, which fails the CRC, or the tag is changed and the CRC
recomputed. Event index 0 carries no fault, so the
expected tag is taken from a good lane. The truth lists the faulty lane, and
a particle is expected in a stack when at least four of its layers arrive
on lanes without a fault, one of them a seed layer.

Merging and sort targets
------------------------

The figures are measured on the bit-exact model against the generator's
truth. A candidate belongs to a particle when at most one of its members is
not that particle's tracklet in that stack. Otherwise it is a fake.

Weights and threshold
~~~~~~~~~~~~~~~~~~~~~

The default weights make chi2m about four times the chi-square of the
parameter differences. With sigma the standard deviation of a difference
between two candidates of one particle, SW = 2048 / sigma, because
chi2m = sum D^2 / 256 and D = dP SW / 64. The sigmas of Y0 and C are
averaged over the layer masks that a 95% layer efficiency gives, with
rounding. The sigma of A is set to 2 counts rather than the 1.2 counts of
the deflection error, because two copies seeded one layer apart differ by up
to 2.3 counts at 1 GeV/c through the bend alone.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Sigma of the difference
     - SW
   * - Y0
     - 1.57 counts
     - 1307
   * - C
     - 4.68 counts
     - 437
   * - A
     - 2 counts
     - 1024
   * - Z
     - 8 rows, an allowance for chains of three
     - 256

The threshold is placed at the 99.5% quantile of the chi-square
distribution with four degrees of freedom, 14.86, so THR = 59. Only Y0, C
and A are Gaussian. The Z term adds at most 0.39 in a chain of two and 1.9
in a chain of three. Q(Y0) saturates at 18 bits only beyond 6,420 counts
(103 cm), outside the acceptance.

The finder window of a layer is the largest bend between it and a seed
layer at 1 GeV/c, plus two standard deviations of the Yr or A difference
(WY = 73, 62, 73, 73, 62, 73 and WA = 7, 5, 7, 10, 12, 14 for layers 0 to
5). The bend alone is up to 45 counts in Yr and 11 in A. Wider windows
admit more noise and neighbouring tracklets into candidates whose own
tracklet is missing.

The merger with pair weights takes its defaults from the same
resolutions. The standard deviations of one candidate are averaged over
the masks of each layer count that hold a seed layer, which are equally
likely:

.. list-table::
   :header-rows: 1

   * - Layers
     - Sigma of Y0
     - Sigma of C
   * - 4
     - 1.39 counts
     - 4.40 counts
   * - 5
     - 1.19 counts
     - 3.62 counts
   * - 6
     - 1.07 counts
     - 3.15 counts

The sigma of a pair difference adds the variances of its two candidates.
The C sigma is then doubled, because a close partner differs by at most
one C sigma, so a full C term adds spread to the duplicates without
separating the partners.

.. list-table::
   :header-rows: 1

   * - Register
     - Default
     - Derivation
   * - PW(k, Y0), k = 0 to 5
     - 1043, 1120, 1170, 1218, 1282, 1357
     - 2048 / sigma of the Y0 difference of the class
   * - PW(k, C), k = 0 to 5
     - 165, 180, 189, 200, 213, 230
     - 2048 / twice the sigma of the C difference of the class
   * - PTHR
     - 33
     - 4 x 8.17, the 99.5% quantile of y^2 + c^2 / 4 for unit Gaussians
   * - MWA
     - 9 counts
     - the turn between seed layers 0 and 2 at 1 GeV/c (4.5 counts) plus
       three sigmas of the A difference (1.20 counts)
   * - MWZ
     - 12 rows
     - copies in a chain of three differ by up to 11 rows
   * - LB(K), K = 3, 4, 5
     - 6, 7, 8
     - one sigma of the sum of K differences of one particle, with
       3.56 counts per difference, rounded

The factor of one sigma was chosen on 20,000 events of seed 11, not on the
events of the efficiency run. It is the largest of 1.0, 1.25, 1.5, 1.75 and
2.0 that keeps the close-pair wrong-merge rate at 0.9% or below there.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Expected
     - Target
   * - Merging efficiency
     - share of true duplicate links (a particle's candidates in two
       neighbouring stacks) whose dup bit is set
     - 99.8% (chains of two), 99.6% (links of chains of three)
     - at least 99.0%
   * - Chains of two left with one survivor
     - share of particles with candidates in exactly two neighbouring
       stacks that leave exactly one surviving candidate
     - 99.8%
     - at least 99.0%
   * - Wrong-merge rate, close pairs
     - share of close partners across a boundary, both found, whose
       candidates are marked as duplicates
     - 0.71%
     - at most 1.0%
   * - Wrong-merge rate, particles
     - share of found particles that lose every candidate
     - below 0.1%
     - at most 0.1%
   * - Sort, exact
     - share of events whose ranks equal an independent sort of the
       survivors by the specified key
     - 100%
     - 100%
   * - Sort, truth
     - share of events in which no two ranked tracks of different particles
       are inverted in true \|q/pt\| by more than 6 standard deviations of
       C (19 counts), and no surviving track left out beats the last kept
       track by more than that
     - see below
     - at least 99.5%

The expected merging figures are the Gaussian probabilities of chi-square
with three degrees of freedom plus the Z term staying below 14.86. The target
keeps an allowance for candidates with four or five layers, whose errors
are larger than the weights assume, and for noise tracklets that join a
candidate. The wrong-merge expectation is the probability that a
non-central chi-square with three degrees of freedom, a Y0 offset drawn
uniformly from 5 to 10 standard deviations and a C offset of up to one, plus
the Z term of a chain of two, falls below 14.86. It is dominated by partners
at 5 to 6 standard deviations, where the rate is 8% and 0.9%. The particle
loss target follows from about one close pair across a boundary per ten
particles.

An inversion beyond the sort margin needs a fluctuation of 4.2 standard
deviations of the C difference for two six-layer candidates, but only about
1.7 for two four-layer candidates, whose C error is about 2.5 times larger.
About 3% of candidates have four layers, so the target allows one event in
200.

A chain of three leaves exactly one survivor only when its middle copy
ranks first, because a removed candidate removes no other. Its outer copies
are never compared. We report this figure but set no target, as the
resolution rule fixes it.

Resource budget
---------------

The budget follows from the units as specified above. The EBR and multiplier
counts are fixed by the tables and issue rates of the event path. The LUT
and FF counts are estimates until a unit has an out-of-context run in
``runs/``, and each run replaces its unit's estimate. LUTs are counted as
nextpnr's logic cells (``TRELLIS_COMB``), which is a LUT4 or half a carry
cell. The LFE5U-85F has 83,640 of them, 83,640 FFs, 208 EBRs and 156
multipliers (MULT18X18D).

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs
     - FFs
     - EBRs
     - Multipliers
     - Source
   * - Lane receiver (``tm_lane_rx``)
     - 30
     - 14,730
     - 10,860
     - 0
     - 0
     - ``runs/ooc_tm_lane_rx.md``, 491 LUTs and 362 FFs each
   * - Lane buffer (``tm_lane_buffer``)
     - 30
     - 0
     - 0
     - 30
     - 0
     - maps to one DP16KD, ``runs/ooc_tm_slot_reader.md``
   * - Slot reader (``tm_slot_reader``)
     - 1
     - 1,552
     - 5,958
     - 0
     - 0
     - ``runs/ooc_tm_slot_reader.md``
   * - Projection (``tm_projection``)
     - 5
     - 3,150
     - 9,555
     - 20
     - 40
     - ``runs/ooc_tm_projection.md``, 630 LUTs and 1,911 FFs each
   * - Track finder (``tm_finder``)
     - 5
     - 17,755
     - 17,195
     - 30
     - 60
     - ``runs/ooc_tm_finder.md``, 3,551 LUTs and 3,439 FFs each
   * - Boundary merger (``tm_merger``)
     - 4
     - 5,636
     - 3,276
     - 32
     - 32
     - ``runs/ooc_tm_merger.md``, 1,409 LUTs and 819 FFs each
   * - Duplicate resolution (``tm_resolve``)
     - 1
     - 2,611
     - 1,047
     - 0
     - 0
     - ``runs/ooc_tm_resolve.md``
   * - Top-16 sort (``tm_sort``)
     - 1
     - 1,822
     - 1,232
     - 0
     - 0
     - ``runs/ooc_tm_sort.md``
   * - Schedule and output buffer write (``tm_core``)
     - 1
     - 800
     - 300
     - 0
     - 0
     - estimate
   * - Output buffer, framer and serializer (``tm_output``)
     - 1
     - 860
     - 762
     - 7
     - 0
     - ``runs/ooc_tm_output.md``
   * - Spy buffers (``tm_spy``)
     - 1
     - 1,917
     - 2,868
     - 34
     - 0
     - ``runs/ooc_tm_spy.md``
   * - Ethernet MAC and register bus (``tm_sys``)
     - 1
     - 3,644
     - 3,303
     - 2
     - 0
     - ``runs/ooc_tm_sys.md``
   * - Core registers (``tm_core_regs``)
     - 1
     - 500
     - 700
     - 0
     - 0
     - estimate
   * - Input end (``tm_input_end``)
     - 1
     - 638
     - 387
     - 0
     - 0
     - ``runs/ooc_tm_lane_rx.md``
   * - Clocking and timelines
     - 1
     - 400
     - 400
     - 0
     - 0
     - estimate
   * - Total of the rows
     -
     - 56,015 (67%)
     - 57,843 (69%)
     - 155 (75%)
     - 132 (85%)
     -

The rows add up to 56,015 logic cells. The whole design of 67c53d5, with
the pipelined slot checks, their region copies and the left grid
alignment, packs into 59,678 logic cells (71%), 58,458 FFs (69%), 155 EBRs
and 132 multipliers. The slot reader row is that of its read registers
(9b0b44d), and the core row is the one before the region copies, which add
about 3,400 FFs. The design with one payload copy
in the slot reader packed into 58,868 logic cells and 52,982 FFs, against 60,404 logic cells, 55,863
FFs and 135 multipliers at commit 9716e2b. The three extra multipliers came
from an indexed part-select in the output path, which Yosys built as a
multiplier block and a shifter, about 1,060 logic cells more than the
multiplexer that replaced it. The packed count is higher than the sum of the rows
because some rows are still estimates. The FF sum is higher than the packed
count because the out-of-context runs keep every output bit, while in the
whole design Yosys removes the registers whose bits nothing reads, such as
bits 7:0 of the slot reader's tracklet words.

The packed size fell in steps. The first full synthesis needed 94,954
logic cells, 113% of the device, which could not be placed, and the lane
receiver, the finder and the sort were then reduced. The RTL of ffba965
packed into 70,690 logic cells (85%), and nextpnr added four cells to each
of its 1,629 carry chains. The carry map of the flow and the netlist tidy
step (``runs/pack_carry_chains.md``) removed those and gave 66,162 (79%).
Cycle-exact rewrites of the aligner, finder and merger gave 61,033 at
508fb5a (73%), and of the spy buffers, projection, resolution, sort, input
end and output path 58,675 at 19434b6. Synchronous resets shared by fewer
than eight flip-flops are then built in LUTs, because nextpnr allows one LSR
net per tile, which gives 60,404 (72%) at 9716e2b. The merger's scaled parameters and
the output path's frame summaries moved from LUT RAM into block RAM on the
way, which added 35 EBRs. The lane receiver still takes 2.2 times the 220
LUTs per lane of the requirements estimate, the finder 1.2 times its 3,000,
and the whole design 155 EBRs against the estimate's 126.

Multipliers
~~~~~~~~~~~

Every product fits one MULT18X18D. The widest operands are an 18-bit
coefficient times a 14-bit position in the fit and an 18-bit difference
squared in the merger.

- Each projection path forms y * GY and dy * GA. Four paths of two
  multipliers take the 24 tracklets of a stack in 6 issue cycles, which
  leaves the rest of the 10-cycle budget for the table read and the
  multiplier registers. That is 8 multipliers per stack.
- A finder candidate of n layers needs n products for C, n for Y0 and n
  squares for chi2f. Six six-layer candidates therefore need 108 products.
  The products for C and Y0 take 12 issue cycles on 6 multipliers. The
  squares wait for Y0, and a second group of 6 multipliers forms them as
  soon as each candidate's Y0 is out, which removes the carry logic of a
  chi-square built from sums. That is 12 multipliers per stack.
- A merger scales 12 candidates by four weights (48 products) and squares
  four differences for each of the 36 pairs (144 products). The 192 products
  take 24 issue cycles on 8 multipliers.

This gives 40 + 60 + 32 = 132 multipliers.

Block RAMs
~~~~~~~~~~

Tables with 36-bit entries use the 512 x 36 pseudo dual-port mode, whose
only read port serves one reader, and the other port takes the writes.
Every reader that runs in parallel therefore needs its own copy.

- A lane buffer holds 16 slots of 8 words, 128 words in one EBR per lane.
- The geometry table of a stack has 128 entries. Its four projection paths
  read four copies, so a stack needs 4 EBRs.
- The finder reads the coefficients of all six layers of a mask in one
  cycle, one 64-entry table per layer, so a stack needs 6 EBRs.
- The merger weights SW and thresholds THR are registers, 4 x (4 x 12 + 24)
  = 288 bits, and take no EBR. The scaled parameters of each of the two pair
  terms and each side sit in two 512 x 36 block RAMs, 8 per merger.
- Each output lane keeps its payload words in one EBR, and the frame
  summary fields that are read from the frame start on take three more.
- A spy buffer holds 96 events of 5 words, 480 words in one EBR, for each of
  the 30 input and 4 output lanes.
- The Ethernet unit takes 2 EBRs in its out-of-context run, against the 4
  first planned.

This gives 30 + 20 + 30 + 32 + 7 + 34 + 2 = 155 EBRs.

Estimated LUTs and FFs
~~~~~~~~~~~~~~~~~~~~~~

- The schedule of ``tm_core``, the core registers and the clocking keep
  their estimates until they have out-of-context runs of their own.

The middle of the device holds the projection and finder of stack 2, the
mergers of boundaries 1 and 2, the resolution and the sorting network,
about 11,100 LUTs by the rows above.

Floorplan
~~~~~~~~~

The flow constrains the placement to the regions of ``flow/floorplan.py``
before the static placer runs. Tiles are counted from X 0 on the left to X
126 on the right and from Y 0 at the top to Y 95 at the bottom, bounds
included.

.. list-table::
   :header-rows: 1

   * - Region
     - X
     - Y
     - Contents
   * - Left side
     - 1 to 62
     - 1 to 94
     - lanes 0 to 14 with their buffers and spy buffers, left timeline, registers and bridge
   * - Right side
     - 64 to 125
     - 1 to 94
     - lanes 15 to 29 with their buffers and spy buffers, output spy buffers, right timeline, registers and bridge, input end
   * - Stacks 0 to 4
     - 1-50, 1-70, 30-96, 56-125, 76-125
     - 1 to 94
     - projection and finder of the stack
   * - Boundaries 0 to 3
     - 1-70, 20-90, 36-106, 56-125
     - 1 to 94
     - merger of the boundary
   * - Middle
     - 25 to 100
     - 1 to 94
     - resolution and sorting network
   * - Output
     - 64 to 125
     - 1 to 94
     - output framer and serializer
   * - Top
     - 1 to 125
     - 1 to 45
     - system unit (Ethernet, register engine)

The launcher, the clocking and the core registers are left free, except
for the grid detector (Left-to-right offset), whose cells are fixed on sites
of tiles X 44 and 45, Y 80 and 81. A region of 6 by 6 tiles for it hung the
strict legaliser of the placer on all four seeds, because the legaliser
searches around a cell's global position and the global placement does not
see the regions. The
windows, weights and thresholds that the finders and mergers use
are copies that ``tm_core`` keeps in the block of each stack and boundary,
so they are placed with their users. Only the 46 bits of the configuration
write port then run from the core registers across the device, instead of
the 384 bits of the registers themselves, and the copies add 768
flip-flops. The lanes follow their pins, the stacks follow the order of their
lanes from left to right, and each boundary merger spans its two stacks.
The regions overlap because a tight region cannot be legalised with the
device 70% full. The placer's global solution does not see the regions,
so they act through its legaliser and refinement. On seed 3 of the same
netlist they cut the placed wirelength by 13% (``runs/pnr_routing_attempts.md``).

The buses from the lane sides to the stack columns and from the stack
columns to the middle are registered where they change region, in a
register that the floorplan places in the destination. The slot reader's registers sit in generate
blocks by lane (``slot_reader.lane[n]``), side (``slot_reader.side[c]``)
and stack (``slot_reader.stack[s]``), and the finders' outputs are copied
in ``core.boundary[b]`` and ``core.candidates`` (middle). Each side's
copies of the 30 lanes' source, tag and vote bits (Lane buffer and slot read) are left in
no region, because half of them are loaded from the other side's lanes and
the global placement, which does not see the regions, can put such a
copy far outside its side, where the strict legaliser may not reach it.

.. list-table::
   :header-rows: 1

   * - Bus
     - From, to
     - Bits
     - Register at the change
   * - Lane buffer read data (``rdata``)
     - lane block RAM, slot reader
     - 30 x 36
     - the whole read word per lane on its side (``lane[n].word``), then the payload words per stack
   * - Tracklet words (``trk_word``, bits 31:8 used)
     - slot reader, projection
     - 120 x 24
     - the payload words, in the stack region
   * - Tracklet valid bits (``trk_valid``)
     - slot reader, projection
     - 120
     - loaded in the stack region
   * - Lowest source lane of each side
     - one side, the other
     - 2 x 6
     - ``side[c].found`` and ``side[c].first`` on the receiving side
   * - Candidates to the mergers (valid, Y0, C, A, Z)
     - stack, boundary
     - 4 x 2 x 246
     - ``core.boundary[b]``, one cycle (``LAT_REGION``)
   * - Candidates to resolution, sort and track words (valid, n, Y0
       13:7, C, A 6:3, row, chi2f, overflow)
     - stacks, middle
     - 1,295
     - ``core.candidates``, in the same cycle
   * - Read address (``raddr``)
     - launcher and slot reader, 30 lane block RAMs
     - 7
     - none, a select on ``launch``
   * - Summary to the output buffer (``ob_meta``)
     - sort and ``tm_core``, output
     - 130
     - none, written in the cycle ``launch`` + 100
   * - Track words to the output buffer (``ob_pay``)
     - ``tm_core``, output
     - 39
     - in ``tm_core``, placed free

The read address and the summary are left as they are. A register on the
read address would move the status read one cycle later, and one on the
summary would move its write towards the output's capture, which has only
2.4 core cycles of margin.

The multipliers sit in three rows of 52 sites (Y 10, 34 and 58) and the
block RAMs in rows at Y 22, 46, 70 and 82, and the design uses 85% and 75% of
them. The placer spreads each kind over its rows, so a free placement leaves
the nets of a multiplier about 23 tiles long on average, against 4 for the nets
between logic cells. The flow therefore places twice. The second placement
fixes every MULT18X18D and DP16KD at a site chosen from the first: each
cell gets a target at the mean position of the logic on its nets, and the
sites are matched to the targets for the least total distance
(``flow/hard_sites.py``). The logic then gathers around the fixed blocks,
and the regions above still apply to it.

The 32 merger multipliers take their sites before the others. Their
operands pass through the operand select LUTs on the way to the input
registers, so a long route adds to logic delay in the same cycle, while
the other 100 multipliers are loaded straight from registers. The two
middle rows hold 104 sites, so the 28 multipliers in the row at Y 10 are
then always loaded from registers. Matched for the least total distance
alone, a merger multiplier can be sent to that row to shorten the others.

The second placement is routed by router1 with timing weights. router2
stops at about 15,000 overused wires on every placement of this design,
while router1 finishes, in 2.5 to 4.5 hours per seed on the RTL of
dbd6016 (``runs/pnr_routing_attempts.md``, runs CK to CN).

System and RGMII domains
------------------------

The system domain runs at 125 MHz from the ULC PLL. It holds the Ethernet
transmitter, the request engine, the system registers, the MDIO master, the
read side of the spy buffers and the system halves of the three register
bridges. The RGMII receive domain runs on ``rgmii_rxc`` from the PHY and
holds the receive I/O registers, the receive MAC and the write side of the
receive FIFO. Both directions of RGMII assume that the PHY adds the 2 ns
clock delay itself (RGMII-ID). The FPGA samples and launches at the clock
edges with IDDRX1F and ODDRX1F and no delay element, so the PHY must be
strapped or configured over MDIO for both internal delays. This is an
assumption about the board and has not been measured.

Receive FIFO
~~~~~~~~~~~~

Received frames cross to the system clock through one FIFO of 2048 entries
of 9 bits (a byte and an end-of-frame flag) in one EBR, with Gray-coded
pointers.

- The receive MAC writes every byte of a frame as it arrives. The frame
  becomes visible only when it has been stored whole with a good FCS and a
  length of 64 to 1522 bytes. Otherwise the write pointer returns to the
  start of the frame, so a frame that cannot be stored whole is dropped.
- The published write pointer steps one entry per receive cycle towards
  the committed one, so its Gray code changes one bit at a time.
- The writer judges the room from a read pointer that is two cycles old,
  with a margin of three entries. The read pointer only moves forward, so
  the stale value is safe.
- A reset of either domain resets both sides. Each side has a reset
  synchronizer whose asynchronous input is the OR of the two domain resets,
  so both pointers return to zero together. The pointer registers reset
  asynchronously and are cleared even when the other clock has stopped.
  The system domain reset reaches the write side synchronizer through a
  register of its own in the system clock, set at once by the reset and
  released one system cycle after it. The system reset net spans the whole
  system domain, and this register of one load keeps the crossing inside
  its 8.0 ns reset bound.
- After a reset the writer waits until the read side reports itself out of
  reset through a synchronizer, and then for the next frame start on the
  line. Old contents are never read again.

Without the common reset, a receive reset with both pointers at 300 would
return the write pointer to 0 and show 1,748 stale bytes to the system side,
which would parse old frames and repeat an old table write after a newer
one. The test of this section runs that case on a copy of the FIFO whose
sides reset alone, and it fails there.

Reset of the system domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The request engine, the transmitter, the MDIO master, the decode logic
  and the counters in the system registers restart. A frame being sent is
  cut short and the request being served gets no reply.
- An MDIO frame is cut short as well. A PHY does not see the reset and
  completes the cut frame from the ones of the next preamble, so a cut write
  can put wrong data into a PHY register, and a cut read can leave the PHY
  driving during the next preamble. The host should check the PHY registers
  after a system reset.
- The configuration registers ``SCRATCH``, ``MAC_HIGH``, ``MAC_LOW``,
  ``IP_ADDRESS``, ``MDIO_COMMAND`` and ``SPY_FREEZE`` keep their values.
- The receive FIFO is cleared on both sides as described above. The frame on
  the line is dropped, and reception resumes with the next frame.
- The bridges restart in their settle state. The request toggle, its number
  and the held request bus are not reset, so an acknowledge still owed by a
  destination cannot match the next request. The other domains, the spy
  buffers and the tables are not affected.

A loss of the system PLL's lock also resets the sequencer and so every
reference-family domain (see Start-up and relock sequence).

Reset of the RGMII receive domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The receive MAC restarts and waits for an idle line before it looks for a
  preamble, so it never starts in the middle of a frame.
- The receive FIFO is cleared on both sides. The system side sees this as a
  flush, and the engine drops the frame it is parsing without a reply. When
  the flush meets a register access in progress, the engine lets the access
  finish first.
- Transmission, the registers and the bridges carry on.

``CLOCK_STATUS`` bit 4 shows whether ``rgmii_rxc`` has toggled within the
last 64 system cycles.

Register bridges
~~~~~~~~~~~~~~~~

One bridge leads from the system domain into each of the core, left lane
and right lane domains. The system half ``tm_bridge_src`` sits in
``tm_sys``, and the destination half ``tm_bridge_dst`` is instantiated by the
top level in the destination domain, where it drives the local register bus
of ``tm_core_regs``, ``tm_regs_left`` or ``tm_regs_right``. The rules are
these.

1. The system half sets the request bus (a 4-bit number, the write flag, a
   20-bit address and 32 bits of data) and toggles the request one cycle
   later. The bus is held until the next request.
2. The destination synchronizes the toggle in two flops. When it sees a
   change, it captures the bus, performs the access on its local bus, sets
   the acknowledge bus (the number, a 2-bit error and 32 bits of data) and
   toggles the acknowledge one cycle later.
3. The system half takes an acknowledge only when the synchronized
   acknowledge toggle has changed and the number equals that of its
   outstanding request. Any other acknowledge is ignored.
4. After 1024 system cycles (8.19 us) without an acknowledge the access
   returns TIMEOUT and the bridge is down. Every later access to that domain
   returns DOWN at once and does not reach it.
5. The destination toggles a heartbeat every 4 of its cycles while it is out
   of reset. The domain is running when the heartbeat has changed within the
   last 64 system cycles. A down bridge waits until the domain runs, then
   settles for 32 more system cycles before it passes the next request.
6. In every reset cycle the destination loads its record of the last request
   from the synchronized request toggle. A request pending at reset release
   is therefore taken as seen and never executed late.
7. A destination reset during an access abandons the access without an
   acknowledge. The acknowledge toggle and bus are never reset.

The settle time covers a destination whose clock stopped in the middle of a
request without a reset. When the clock returns, the destination finishes
that request within a few of its cycles, before its heartbeat is seen, and
its acknowledge lands while the system half is still settling. A new request
therefore never replaces the bus while the destination may be capturing it.

Without rules 3 and 6, a read during a core reset leaves the request at 1 and
the acknowledge at 0 after its timeout. The next write toggles the request
back to 0, finds the synchronized acknowledge already equal to it, and is
reported done although the core never performed it. The bridge test runs
that case on a copy of the bridge with a level handshake and no number, and
it fails there.

Clock crossings
~~~~~~~~~~~~~~~

Every register that receives a signal from another clock carries the
attribute ``(* tm_cdc = "<method>:<bound_ns>", keep *)``, which the
crossing check reads from the routed design. The units above use these
methods.

.. list-table::
   :header-rows: 1

   * - Method
     - Used for
     - Bound
   * - ``sync``
     - first flop of a two-flop synchronizer (request, acknowledge and
       heartbeat toggles, spy freeze and acknowledges, FIFO ready flag,
       status levels, MDIO input)
     - 8.0 ns
   * - ``reset``
     - reset synchronizers, whose asynchronous input comes from another
       domain
     - 8.0 ns
   * - ``gray``
     - first flop of a Gray pointer (receive FIFO, both directions), bound on
       the skew between the bits
     - 8.0 ns
   * - ``bus``
     - capture of a bus held stable by a handshake (request and acknowledge
       buses, spy pointers, wrap and cut flags)
     - 8.0 ns

A held bus is captured at least two destination cycles after its toggle
arrived and one source cycle after the bus was set, so a routed delay under
one system period leaves that margin. The spy pointer bus is captured only
while the synchronized acknowledge has been high for two system cycles.

The crossing check (``scripts/check_crossings.py``) reads the routed netlist,
the detailed timing report and the SDF of a nextpnr run. It follows every
path from a register, block RAM or multiplier output of one clock to a
sequential input of another. The delay of a path adds the routed delay of
every net on it and 0.45 ns for every logic cell. nextpnr reports net delays
into register inputs only, so the delays into logic cells are taken from the
SDF, and a path with a net that neither file gives fails.

A crossing passes when its capture register carries a mark and its delay
stays inside the mark's bound. The bound may not exceed the one that this
specification gives the method: 8.0 ns for the methods above, 20.0 ns for
``static`` and 10.0 ns for ``schedule``. A ``phase`` mark carries its own
bound. A method that the check does not know fails.

A block RAM whose write port and read port run on two clocks has no fabric
path between them. The check takes it as a crossing from the write clock to
the read clock and requires a ``schedule`` mark on every read data bit that
is used. Yosys merges the marked read register into the RAM, and the mark
stays on the RAM's output nets. Such a crossing is bounded by the time from
the write to the read, which a testbench must assert, as the summary spacing
monitor does for the frame summaries (at least 16.7 ns, see "Output
placement"). The check confirms the two clocks and the mark and compares no
delay.

The block RAMs on two clocks are these:

.. list-table::
   :header-rows: 1

   * - Block RAM
     - Write clock
     - Read clock
     - Write to read
     - Asserted by
   * - lane buffer (``tm_lane_buffer``, 30)
     - lane
     - core
     - a slot is read only after the frame that fills it has ended
     - not asserted
   * - frame summaries (``tm_output``)
     - core
     - right lane
     - at least 16.7 ns
     - ``tb/top/tb_summary_spacing.v``
   * - spy buffer (``tm_spy``, 34)
     - lane
     - system
     - an event is read only after its pointer has passed the synchronizer
     - not asserted
   * - receive FIFO (``tm_rx_fifo``)
     - RGMII receive
     - system
     - a word is read only after the Gray write pointer has passed two
       system cycles of synchronizer, at least 16 ns
     - not asserted

Every mark of the RTL must be located in the netlist, either as a marked net
named after its register or as a flip-flop that Yosys named after the
register (``<register>_TRELLIS_FF_Q``), built from the same file and driving
a net with the same mark. nextpnr keeps one name per net, often another alias
of the register output, so some marks, ``right_skip_held`` among them,
are found the second way. A mark found neither way
fails. A mark counts as found when any one instance of its module has it.

A crossing without a capture register passes only by a rule that a
testbench asserts. The check names the rule and the testbench, and it fails
when that testbench is not in the tree. ``gear_rst`` is the only such
crossing (see "Crossing marks" below).

Lane receiver
-------------

Every input lane has one ``tm_lane_rx`` in the lane clock domain of its side.
The pad drives a DELAYF, and an IDDRX2F on the side's edge clock and lane
clock turns the delayed bit stream into one word of four bits per lane cycle.
The fabric part, ``tm_lane_align``, centres the sampling point in the eye,
finds the frame, follows slow drift, checks every frame and writes it into
its slot of the lane buffer.

Gearing and word selection
~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDDRX2F word has its oldest bit in Q0. We append it to the two previous
words and select four consecutive bits out of those twelve, so a frame can
start at any of the four bit offsets within a word. The selection is
registered, and the frame then runs on the selected words, 40 per frame. A
frame starts at any lane cycle, which covers the 40 word positions.

The receiver assumes that the IDDRX2F presents the four bits sampled in one
lane cycle two lane cycles later (``IDDR_LATENCY``). The IDDRX2F reset is a
port of its own, ``gear_rst``, which the start-up sequence releases while
the edge clock is stopped. The simulation model then gives two lane cycles
when the edge clock restarts half a lane cycle before a lane clock edge.
The other restart phase moves every frame end by two bit periods, so the
start-up sequence must fix it. The frame-end position below depends on
this figure, and the figure of the device has not been measured.

Alignment
~~~~~~~~~

After reset, and after every loss of alignment, the receiver goes through
these steps:

1. DELAYF is loaded with tap 0 by holding LOADN low for four cycles.
2. At taps 0, 4, 8 and so on up to 124 the receiver hunts for a frame. A
   candidate starts at a word whose bits carry the sync pattern at one of
   the four offsets, and it is checked at its end. A tap is good when three
   frames in a row pass the sync and CRC checks at the same position. The
   hunt gives up on a tap after 12 frame periods without a good candidate.
3. For every good tap the receiver notes the frame position in the
   sampled stream. The first two good taps whose positions differ have a bit
   edge between them, and the edge tap e is their midpoint.
4. The centre is e + 50 when e is below 64, and e - 50 otherwise, which is
   half of the 100 taps of a bit period on the side with more room. Without
   any good tap the scan repeats. A scan with good taps and a failed tap
   but no edge may have begun before the lane's data, so it is repeated
   once, and the repeat is allowed again only after the next lock. Without
   an edge after that the centre is tap 64.
5. DELAYF is loaded again and moved up to the centre. Three good frames in a
   row there make the lane aligned.

The unit tests align a lane 154 to 202 frames after reset (62 to 81 us).
Because 128 taps span more than one bit period, the scan always meets at
least one bit edge when the tap is near its nominal 25 ps. With taps under
about 20.2 ps a lane can be centred at tap 64 after the repeated scan,
which takes about 200 frames more.

The delay is moved by one MOVE pulse every two lane cycles, with DIRECTION
set a cycle earlier. DIRECTION low adds delay, as in the simulation model.
The receiver counts the tap itself and ignores CFLAG.

Frame checks and slot writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame is checked for the sync pattern and its CRC. The CRC of the
header and payload is compared with the received CRC field a nibble at a
time. Both results together give the CRC good bit of the status word. The
count and tag are carried as received, and the slot reader checks them.

The frame is written into slot ``n mod 16`` of its event n. Payload words
are written as they complete, the status word when the frame ends and the
frame-end word one cycle later.

.. list-table::
   :header-rows: 1

   * - Word
     - Written at frame word
     - Content
   * - 1 to 4
     - 11, 19, 27, 35
     - payload words 0 to 3 in 31:0
   * - 0
     - 39
     - event number in 35:12, tag in 11:7, count in 6:4, CRC and sync good
       in 3, aligned in 2, sender flags in 1:0
   * - 5
     - one cycle after word 0
     - frame end on the right-side timeline in 7:0, bit 8 set when the
       delay moved during the frame

The aligned bit is set when the receiver was aligned from the start of the
frame. The status word reaches the lane buffer at most 75 ns after the last
frame bit has left the pins, and the unit tests measure at most 59 ns. The
payload word 3 is written four lane cycles before the status word.

The spy port repeats the first five writes of each frame (``spy_we``), so
every frame gives one record of payload words 0 to 3 followed by its status
word. A frame that has started always runs to its end, and the receiver
realigns only at a frame boundary, so records are never torn. Candidate
frames during a hunt are recorded as well, with the aligned bit clear.

Frame end and event number
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot timeline of a side counts bit positions 0 to 159 from the start of
slot 0, four per lane cycle. ``frame_pos`` is the position of the sample
that took the last frame bit, minus one when the tap at alignment was 50 or
more. With the sample in the middle of the eye, the last bit leaves the pins
within (``frame_pos``, ``frame_pos`` + 1] bit periods of the timeline. The
unit tests check this to within 300 ps. ``frame_end`` is asserted for one
cycle at the end of every frame of an aligned lane. ``frame_pos`` takes its
value at the end of the last frame before ``aligned`` rises and holds it
between frames, so it is stable whenever ``aligned`` is set. Drift tracking
never changes it.

The right-side position is p = ``frame_pos`` + ``SIDE_OFFSET`` modulo 160,
with an offset of zero for the right lanes. Let k be the side's event count
in the slot period where the frame ended, and c be +1 when the sum reached
160, -1 when it was negative and 0 otherwise. The frame belongs to event

   n = k + c + (1 when E is latched and p > E, else 0)

so every frame that ends in (E - 160, E] belongs to the event whose latest
frame ends at E. The receiver takes E and its valid bit from
``tm_input_end`` as levels and uses a new value only when two successive
samples agree. A frame in flight while E changes can be numbered wrongly,
and the slot reader then drops it.

Drift tracking
~~~~~~~~~~~~~~

The phase of a lane may drift by up to one bit period (2.5 ns) either way
from the phase at alignment, at up to 0.25 ns per ms. The receiver follows it
without moving the frame end. With one sample per bit nothing shows the
direction of drift before bits are lost, so the receiver spends a frame now
and then to look at both eye edges:

- Every 1,000 frames (400 us) the delay moves 20 taps (0.5 ns) later, one
  whole frame is checked there, and the delay moves back. The same is done
  20 taps earlier. Near either end of the taps the probe stops at the end.
- A probe frame that fails its checks shows that the bit edge on that side
  is less than 0.5 ns away. When exactly one probe fails, the delay steps
  8 taps (200 ps) away from that side. When both fail, nothing moves.
- Probe frames are live data. A frame that fails during a probe or a step
  is lost for its event, with the CRC good bit clear and bit 8 of word 5
  set, and it is counted. A probe costs at most three frames: the frame
  that the move out runs through, the probe frame and the frame of the move
  back. Each move starts at frame word 33, 34 or 35, chosen when the probe
  starts from the word selection and the tap, so that its delay pulses fall
  between the first bits of two frames as they enter the delay.

A step that would leave the taps 0 to 127 becomes a wrap. The delay moves
92 taps (100 minus the step) the other way, which samples the same bit
period one bit earlier or later. The move crosses the bit edge that the
failing probe found, about 20 taps into the move, and at that point the
word selection shifts by one bit, one later when the delay grows. The
selected words, the frame boundary and ``frame_pos`` therefore stay as they
were. The frame that holds the crossing is usually lost and is flagged like
a probe frame, so a wrap can cost one frame more than the three of the
probe that led to it. The net shift is kept within two bits either way, and a wrap
beyond that makes the lane realign.

As an example, the eye centres of a lane can fall at taps 14 and 114. A
2 ns drift towards the near end then passes the end of the taps. In the
unit test ``edge_drift`` (probes every 16 frames to shorten the run) the
lane follows the drift with one wrap and a shift of one bit, loses 21
frames over the drift, all of them flagged, and keeps its frame end.

Loss of alignment
~~~~~~~~~~~~~~~~~

Four frames that fail the sync or CRC check with no good frame between them
end the alignment at the end of the fourth. A flagged frame (a probe frame,
or a frame that a delay move ran through) is not counted. A frame sampled
wholly at the home tap inside a probe cycle, such as the one between the
two probes, is counted. The
receiver then starts again from step 1 and counts the loss.

Ports and status
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``eclk``, ``rst``
     - in
     - lane clock, edge clock, lane domain reset
   * - ``gear_rst``
     - in
     - IDDRX2F reset from the start-up sequence
   * - ``lane_in``
     - in
     - the lane's input buffer
   * - ``slot_count[5:0]``, ``event_count[23:0]``
     - in
     - the side's timeline
   * - ``e_valid``, ``e_pos[7:0]``
     - in
     - E from ``tm_input_end``, right lane domain
   * - ``side_offset[7:0]``
     - in
     - ``SIDE_OFFSET`` for the left lanes, zero for the right lanes
   * - ``aligned``
     - out
     - level, for ``tm_input_end`` and the slot reader
   * - ``frame_end``, ``frame_pos[7:0]``
     - out
     - frame end on the side's timeline
   * - ``buf_we``, ``buf_addr[6:0]``, ``buf_data[35:0]``
     - out
     - lane buffer write port
   * - ``spy_we``, ``spy_data[35:0]``
     - out
     - spy write port
   * - ``status[63:0]``
     - out
     - ``LANE_STATUS`` and ``LANE_COUNTERS``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - state: 0 load, 1 scan, 2 centre, 3 acquire, 4 aligned
   * - 3
     - aligned
   * - 4
     - the last scan found a bit edge
   * - 14:8
     - DELAYF tap
   * - 18:16
     - word selection shift in bits, two's complement
   * - 31:24
     - ``frame_pos``
   * - 47:32
     - frames of the aligned state that failed the sync or CRC check
   * - 55:48
     - losses of alignment
   * - 63:56
     - delay wraps

The counters wrap at their width and are cleared by the lane reset.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``IDDR_LATENCY``
     - 2
     - lane cycles from a sample to the IDDRX2F outputs
   * - ``BIT_TAPS``
     - 100
     - taps in a bit period
   * - ``SCAN_STEP``
     - 4
     - taps between scan points
   * - ``PROBE_TAPS``
     - 20
     - probe distance
   * - ``TRACK_TAPS``
     - 8
     - tracking step
   * - ``PROBE_FRAMES``
     - 1,000
     - frames between probes, at most 1,023
   * - ``HUNT_FRAMES``, ``CHECK_FRAMES``, ``LOSS_FRAMES``
     - 12, 3, 4
     - hunt budget per tap, good frames to align, bad frames to realign
   * - ``SHIFT_LIMIT``
     - 2
     - largest net word selection shift in bits

``BIT_TAPS`` assumes the nominal 25 ps tap. A real tap of another size puts
the sample off centre after a wrap by the difference, and the next probes
move it back.

Lane buffer and slot read
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane buffer is one EBR of 16 slots of eight 36-bit words, written on
the lane clock and read by the core. The slot reader drives one read
address to all 30 buffers. In every cycle except a launch it reads one of
the payload words 1 to 4 of slot ``event_number mod 16`` in rotation, and
it keeps the last value of each in one register per word. These registers
are the ``trk_word`` outputs. At the launch it reads word 0. The EBR has
no output register, so every lane registers its read data once in the
fabric on its own side, and the checks and the payload captures take that
register, one cycle after the EBR. ``start`` follows exactly
``LAT_LAUNCH`` (3) cycles after ``launch``, and each stack's projection
takes its own registered copy of it (``stack_start``). The lane checks
run in cycles 2 to 11 after the launch, and ``checked`` is high in cycle 12,
when ``trk_valid``, ``tag``, ``drop_mask``, ``lane_dropped`` and
``latency_step`` of the event are loaded. They hold until the next
``checked``. A payload word read in cycle t reaches ``trk_word`` in cycle
t + 3. The captures of the words read in cycles 1 to ``LAT_LAUNCH`` +
``LAT_PROJ`` - 3 (10) after the launch are suppressed, so ``trk_word``
holds from cycle 2 after the launch to cycle 13, past the projections'
load cycle, ``LAT_PROJ`` - 1 (9) cycles after start and 12 after the
launch. A hold of 9 cycles would be enough. It is 10, so that the launch
spacing rule below stays at 15 cycles. Only the projections
read ``trk_word``, and ``tm_core`` takes the tag and flags at ``checked``.

The checks are pipelined by side. Each side keeps its own copy of every
lane's source bit, tag bits and vote and counts from those copies, so every
path from a lane to a side, across the side or across the device, runs
between two registers, and every count starts from registers beside it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 2
     - each lane registers its tag, count, enable and source bit from its
       read register
   * - 3
     - each side copies the source bit and the tag bits of source lanes of
       all 30 lanes
   * - 4
     - each side counts, for its own lanes and for the other side's, the
       source lanes, and for each tag bit the source lanes with that bit set
   * - 5
     - the candidate tag takes each bit that more than half of the source
       lanes carry
   * - 6
     - every lane compares its tag with the candidate
   * - 7, 8
     - each side copies every lane's vote, then counts the votes of its own
       lanes and of the other side's
   * - 9
     - the candidate is T when more than half of the source lanes carry it,
       otherwise the held tag is
   * - 10
     - every lane is judged
   * - 11
     - the valid bits are loaded in the registers of the stack, and the
       drop mask and tag in those of the lane and the unit

A tag carried by more than half of the source lanes wins every bit vote,
so the bitwise candidate equals it whenever a majority exists.

The levels and toggles are sampled in the same cycles after the launch as
before the read register was added, so that a level or toggle that changes
near a launch falls on the same event:

- ``LANE_ENABLE`` and the synchronized ``aligned`` level of the source bit
  are sampled in cycle 1, because each lane delays its own copy of them by
  one cycle.
- The synchronized in-window level is sampled in cycle 2, for the same
  reason. The drop mask takes the enable of cycle 1 too, so a
  ``LANE_ENABLE`` write never counts a lane that was not taken.
- The expected tag state (held tag, relatch, step) is sampled in cycle 3,
  although the decision that uses it comes in cycle 9, so a latch or step
  toggle seen from cycle 3 on goes to the next event.

This puts three rules on the core timeline, which issues ``launch`` and
``event_number``:

- ``event_number`` holds the number of the next launch from at least four
  cycles before it.
- Two launches are at least ``LAT_LAUNCH`` + ``LAT_PROJ`` + 2 (15) cycles
  apart, so that the rotation has read every payload word of the next slot
  after the hold. ``tm_launch`` keeps them at least 48 cycles apart (see
  Launch).
- The launch of event n comes no earlier than ``LAT_LANE_RX`` core cycles
  (83 ns) after the last bit of the frame that ends at E has left the pins.

With the 75 ns bound on the status write, word 0 is read at least 16 ns
after it was written, and the payload words at least 15 ns after theirs,
so a read never meets a write to the same word.

A lane is taken for event n when it is enabled in ``LANE_ENABLE``, its
synchronized ``aligned`` level is set, and its status word shows aligned,
CRC good, a count of at most four, event number n and the expected tag,
and its synchronized in-window level from ``tm_input_end`` is set. The
expected tag follows the Event tag rule, in which the source lanes are
those with every check above except the count, the in-window level and the
tag. An event without a majority tag and without a held tag has tag 0 and
drops every enabled lane. The held
tag is dropped when ``e_latch_toggle`` changes, that is when E is latched
after a lock or by the return rule. It is also dropped at a launch whose
number does not follow that of the launch before (bits 3:0 are compared),
because the window between them may have carried lane frames that no
launch took. The latch toggle of a return does not cover this case. When E
was late in the frame before the return (136 in the top-level latency step
case on seed 2), the last launch at the old E comes after the toggle and
takes it, and the launch after the return would then hold the tag of the
event without a launch. A core reset also drops the held tag.

The first event launched after E is latched following a right lane reset
can drop enabled lanes that the scan has not yet put in the window. It
carries the lane-dropped flag, and its drops count in ``DROP_COUNT``.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``start``, ``start_event[23:0]``
     - start of the event path and its event number
   * - ``checked``
     - the outputs below are loaded
   * - ``trk_valid[119:0]``, ``trk_word[120*32-1:0]``
     - tracklet slot 24 stack + 4 layer + position of lane 6 stack + layer
   * - ``tag[4:0]``
     - the event's tag, 0 when it has none
   * - ``lane_dropped``, ``drop_mask[29:0]``
     - enabled lanes not taken
   * - ``latency_step``
     - set for the first event launched after ``e_step_toggle`` changed

Clock crossings of the lane units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligned levels, the in-window levels and the latch toggle enter the
core, and the aligned levels of the left lanes enter the right lane domain,
through two-flop synchronizers marked ``sync:8.0``. E into the left lanes
and the lane positions into ``tm_input_end`` are levels that hold for at
least one frame before they are used. Their capture registers are marked
``static:20.0``, a bound that only has to stay well inside a frame period.

``SIDE_OFFSET`` is a register of the right lane domain (``tm_regs_right``)
that every left lane receiver adds to its frame-end position without a
synchronizer. One left lane register of the top level,
``side_offset_left``, takes it and is marked ``static:20.0``, so the
crossing is a single route and the adders in the lanes are timed on the
left lane clock. When the lanes took the offset straight into their adders,
that crossing reached 20.58 ns on seed 3 of a9d8532 against its bound of
20.0 ns; through ``side_offset_left`` it takes at most 1.36 to 2.79 ns on
the four seeds of the release run of 400c2bf. The register must be written only while the left lane domain is in
reset. A write while the left lanes
run can give one frame a wrong event number, which the slot reader then
drops (found by reasoning, not simulated). ``tb/unit/lane/tb_side_offset.v``
asserts the rule and fails when the register is written with the left lane
reset released. No register asks for a left lane reset yet, so the host
keeps the rule only by leaving ``SIDE_OFFSET`` at the value of the build.

Input end and skew window
-------------------------

``tm_input_end`` runs in the right lane domain and keeps E, the position on
the right-side timeline where the latest aligned lane's frame ends. The
output frame of every event starts at E + 400 bit periods.

Once per frame period, from slot 0 of the right timeline, the unit looks at
the 30 lanes one per cycle. A lane is usable when it was aligned at this
scan and at the one before, so its position has been stable for a frame.
Only lanes in ``END_ENABLE`` can latch or move E. A left lane's position is
moved to the right side as ``frame_pos`` + ``SIDE_OFFSET`` modulo 160.

Latching E
~~~~~~~~~~

After the right lane reset is released, which happens after every lock,
E is latched at the end of the first scan in which either

- every ``END_ENABLE`` lane is usable, or
- ``ALIGN_TIMEOUT`` frame periods (2,500 after reset, 1 ms) have passed
  and at least one lane is usable.

A dead lane therefore delays E by the timeout and does not stop the board.
E is the latest frame end of the usable lanes. Ends are compared as
distances of -80 to 79 bit periods from the lowest-numbered usable lane of
the scan before, so the lanes must end within 80 bit periods of each other,
and the first scan after the reset only finds that reference. The latch
toggles ``e_latch_toggle``.

Skew window
~~~~~~~~~~~

After the latch every usable lane has a distance d from E, from -80 to 79
bit periods, and W is ``SKEW_WINDOW`` (at most 79).

.. list-table::
   :header-rows: 1

   * - Distance
     - Result
   * - d <= 0
     - the lane is inside the window and its in-window level is set
   * - 0 < d <= W
     - an ``END_ENABLE`` lane moves E forward to its own end
   * - d > W
     - the lane is outside, its in-window level is clear, and it is dropped
       for every event until a scan finds it inside the window, after it
       realigns or, for an ``END_ENABLE`` lane, after ``SKEW_WINDOW`` is
       raised over it

A forward step is taken once, at the end of the scan that found the late
lane, and goes to the latest such end. The lane is inside the window from
the next scan. Each step pulses ``e_step`` and counts in ``STEP_COUNT``. A
lane that comes back inside after being outside counts in
``RETURN_COUNT``.

Return rule
~~~~~~~~~~~

E never moves back while the reference stays locked, except by this rule.
When a scan finds the latest end of the ``END_ENABLE`` lanes with d <= W
before E, and every ``END_ENABLE`` lane was aligned at this scan and the
one before, E is latched again at that end at the end of the scan. While
an ``END_ENABLE`` lane is not aligned its end is not known, and E is held
until the latest end has stayed before E at every scan for
``RETURN_FRAMES`` frames (4,096, 1.64 ms). That wait is longer than the
default timeout and than a lane's realignment (about 200 frames), so a
lane that drops out for a while and comes back where it was does not move
E at all. At a return ``e_step`` and ``e_return`` are pulsed,
``e_latch_toggle`` toggles, and ``STEP_COUNT`` is cleared.

Example: every lane is aligned and E = 100. Lane 7 slips and realigns
ending at 103, so E moves to 103. Lane 7 later slips back, fails a few
frames and realigns at its first position. At the second scan that finds
it aligned the latest end is 100, E returns to 100, and later outputs
again start 400 bit periods after the last input frame instead of 403.

Steps and output flags
~~~~~~~~~~~~~~~~~~~~~~

E changes only at the end of a scan, at slot 36 of the right timeline,
with ``e_step`` high for that cycle and ``e_step_toggle`` toggling. The
slot reader sets ``latency_step`` for the first event it launches after it
sees the toggle, which goes into the summary and ``FLAG_COUNT``. The output
frame that carries the latency-step flag is the first one that the output
path sends at the new E, as the Moves of E section states. After a return
the first frame at the earlier E would cut the frame before it short, so it
is not sent and its event is not launched, and the frame after it carries
the flag.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``e_valid``, ``e_pos[7:0]``
     - E is latched, and its position
   * - ``e_step``, ``e_return``
     - one-cycle pulses for every change of E, and for a return
   * - ``e_latch_toggle``
     - toggles when E is latched after reset and by the return rule
   * - ``e_step_toggle``
     - toggles with every ``e_step``
   * - ``in_window[29:0]``
     - per lane, updated every scan
   * - ``step_count[15:0]``, ``return_count[15:0]``
     - ``STEP_COUNT`` and ``RETURN_COUNT``

The unit test runs the cases above with a dead lane, a left lane at the
latest end, a slip inside the window, a lane 27 bit periods late with a
window of 16, and the return, with ``RETURN_FRAMES`` set to 8.

Resets of the lane units
~~~~~~~~~~~~~~~~~~~~~~~~

- A reset of one lane domain alone stops every slot and spy write of its
  receivers from the first reset cycle and clears their ``aligned`` levels.
  After the release each receiver aligns again from step 1. The slots keep
  their contents, and the slot reader rejects them by their event number.
  A frame cut by the reset leaves no status word behind, and the spy, which
  has the same reset, drops its partial record.
- A reset of the right lane domain also clears E. ``e_valid`` falls,
  ``e_latch_toggle`` returns to 0, and E is latched again by the rules above,
  which toggles it, so the slot reader takes a new expected tag.
- A core reset clears the slot reader's held tag and its pipeline, and no
  ``start`` is given while it lasts. The first launch after the release
  takes the expected tag anew.
- ``gear_rst`` belongs to the start-up sequence and is not touched by the
  lane reset.
- Each receiver takes the lane domain reset through a register of its own,
  ``lane_rst``, which the domain reset sets at once and which is released one
  lane cycle after it. The aligner is reset from that register, so the
  domain reset's routed net ends at one register per lane instead of at
  every aligner register of its side. The stop of the writes in the first
  reset cycle is unchanged, and the aligner leaves its reset one lane cycle
  after the other lane units, long before any frame can align.

Clocks and start-up
-------------------

Three PLLs make every clock. The reference PLL and the left PLL share one
setting, a 600 MHz VCO from the 40 MHz reference with internal feedback from
CLKOP, so their outputs have a fixed phase to their own input after lock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Buffer
   * - right edge clock
     - 200 MHz
     - reference PLL CLKOP (CLKOP_DIV 3)
     - ECLKSYNCB, both right banks
   * - right lane clock
     - 100 MHz
     - CLKDIVF of the right edge clock
     - primary network
   * - core clock
     - 120 MHz
     - reference PLL CLKOS (CLKOS_DIV 5)
     - DCCA gate
   * - ungated core clock
     - 120 MHz
     - reference PLL CLKOS
     - DCCA, always enabled, for the gate enable registers
   * - reference copy
     - 40 MHz
     - reference PLL CLKOS3 (CLKOS3_DIV 15)
     - DCCA, primary network to the left PLL
   * - left edge clock
     - 200 MHz
     - left PLL CLKOS (CLKOS_DIV 3), dynamic phase enabled, CLKOP is the
       feedback
     - ECLKSYNCB, both left banks
   * - left lane clock
     - 100 MHz
     - CLKDIVF of the left edge clock
     - primary network
   * - system clock
     - 125 MHz
     - system PLL CLKOP from the 25 MHz oscillator (VCO 625 MHz)
     - primary network

The reference PLL sits at the URC site next to the reference pin and the
system PLL at the ULC site next to A6, both by nextpnr from their input pins.
The left PLL carries ``BEL = "X2/Y94/EHXPLL_LL"``. Without it nextpnr put the
second PLL at the UL site in a trial run.

The clocking unit clocks no register from a PLL output or a pin over fabric
routing. The gate enable of the core clock is synchronized and then
registered on the falling edge of the ungated core clock, which has its own
DCCA. In the Trellis database the centre mux can route ``G_JURCPLL0CLKOS`` to
the inputs of TDCC5, TDCC6 and TDCC11, so both DCCAs take CLKOS without fabric
routing. Before this change the two enable registers were clocked from CLKOS
directly, over 29 fabric pips to the middle of the device, and failed hold in
run AJ.

The enable reaches the gate's ``CE`` over fabric routing. It must settle
within half a core period (4.17 ns) of the falling edge at the gate, less
the difference of the two DCCA insertion delays. Neither nextpnr nor the hold
check times this path, because the SDF gives the primary network no delay.

One ECLKSYNCB and one CLKDIVF serve each side. nextpnr gives the synchronizer
the edge clock of the first bank it finds and feeds the other bank of the side
through its neighbour edge clock. A two-bank trial on the right side routed
``E2_JECLK0 <- E2_SYNCECLK0`` and ``S1E2_JECLK0 <- S1E2_JNEIGHBORECLK0``,
with bank 2 ECLK0 and bank 3 ECLK0 both promoted, and the same happened for
banks 6 and 7. So no ECLKBRIDGECS is used, and the IDDRX2F of both banks of a
side see one CLKDIVF phase.

Reference-loss monitor
~~~~~~~~~~~~~~~~~~~~~~

The reference pin is sampled as data by a two-flop synchronizer in the
system domain, and its rising edges are counted over windows of 1,024 system
cycles (8.19 us). A good window holds 320 to 336 edges, 327.7 being nominal.
One bad window raises ``ref_lost``, and four good windows after the sequencer
asks for a fresh count (32.8 us) raise ``ref_good``. The first of them raises
``ref_back``, which a bad window or a new request for a count clears.

Each rising edge is counted once as long as both half periods of the
reference are longer than the 8 ns system period, which holds for a duty
cycle from 32% to 68%. No register is clocked by the reference pin, because
the pin reaches a register clock only over fabric routing. The divider flop
that it clocked before failed hold in run AJ.

Start-up and relock sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs in the system domain from the system PLL's lock. Its
outputs power up in the hold state, so nothing in the reference family runs
before then. Steps are 64 system cycles (512 ns) apart unless a condition is
named. The stop, divide and restart steps are 16 system cycles (128 ns)
apart, because every rejected phase check repeats them.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Leaves when
   * - hold
     - both PLLs, the dividers and every reference-family domain in reset,
       edge clocks stopped, core clock gated
     - ``ref_back``
   * - reference PLL
     - release its reset
     - lock, or 16 ms, or ``ref_lost``, which go to loss
   * - left PLL
     - release its reset
     - lock and ``ref_good``, or as above
   * - stop
     - ECLKSYNCB ``STOP`` on both sides
     - one step of 128 ns
   * - divide
     - CLKDIVF ``RST`` and ``gear_rst`` asserted, then released
     - two steps of 128 ns
   * - restart
     - ``STOP`` released, core clock gate opened
     - one step of 128 ns
   * - align
     - left grid alignment (see Left-to-right offset), first pass after a
       lock only
     - done, or ``align_fault`` set
   * - phase check
     - measure both lane clocks (below)
     - accepted, back to stop if rejected (the alignment is kept), on after
       16 tries with ``phase_fault`` set
   * - release
     - core, left lane and right lane resets released in that order, one step
       apart, then the right timeline may start
     - always
   * - run
     - watch the reference and both locks, serve reset requests
     - loss

The reference PLL is released after one good window, and both PLLs lock
while the monitor counts the other three, so the phase check still starts
only after four good windows. A bad window in that time goes to loss, as in
every other step. Hold reads ``ref_back`` and not ``ref_lost``, because a
loss that the lock flags report first leaves ``ref_lost`` low until its
window ends.

The 128 ns steps leave each ECLKSYNCB more than 20 edge clock cycles to stop
or start before the next step, and ``gear_rst`` changes at least 100 ns away
from any edge clock edge (the rule below needs 10 ns). A measurement starts
one step after the restart, which is more than the few lane cycles that
``measure`` and the detector pipeline need. The unit testbench runs every
step of the sequence at this spacing.

On loss the core clock gate closes first. One step later every
reference-family reset is asserted and both edge clocks stop, and one step
after that both PLLs and the dividers are reset. The sequencer then returns
to hold. The first event after the core reset is released following a loss
carries the reference relock flag. The first event after power-up carries
it only when the start-up sequence has gone to loss.

A loss of the system PLL's lock also resets the sequencer, which restarts
every reference-family domain from hold as after a reference loss. The
first event after it can carry the relock flag or not.

Divider phase check
~~~~~~~~~~~~~~~~~~~

A CLKDIVF can come up in either of two phases 5 ns apart. All
reference-family clocks repeat every 50 ns, in which the core has six edges
and a lane clock five. A three-bit Johnson counter runs on the core clock, and
both lane clocks sample it every cycle. Five samples see five of the six
states, and the state that no sample sees is the lane clock's skip value. It
moves by one per 1.67 ns of lane clock delay, so the two phases of one divider
give skip values three apart. The lane edge after the skipped state is the
anchor.

Each lane domain requires 16 consecutive 50 ns periods with the same skip
value and steps of one state between samples. The sequencer then accepts the
pair when (left skip - right skip) mod 6 is 2, 3 or 4 (``LEFT_ACCEPT``), which
keeps the left lane clock in a 5 ns window behind the right one. With the
models the window is (3.33, 8.33] ns, and in the device it moves by the
difference of the two sampling routes. The wrong left phase gives a
difference three higher, outside that set, so exactly one left phase is ever
accepted. The right phase needs no check. Its
two phases differ by one reference cycle, and the right timeline is the
origin for everything else.

A check of each lane clock against the core clock alone cannot do this.
With the right lane clock rising at 0, 10, 20, 30 and 40 ns and the left at
5 to 45 ns, the positions of the lane edges after the previous core edge form
the same set for both, because the core repeats every 25 ns. The unit test
records that set for every accepted and rejected attempt and finds it equal,
while the skip difference tells them apart.

The check holds when no lane edge samples the counter inside the flop's
aperture. The sample times lie on a 1.67 ns grid shifted by the counter's
routed delay, so the margin is the distance of that delay, less the clock
insertion difference, from the grid, at most 0.83 ns. A build that violates it
shows up as repeated unstable measurements and then ``phase_fault``.

Left-to-right offset
~~~~~~~~~~~~~~~~~~~~

The left lane clock runs D_L behind the right one. Before alignment D_L is
the left PLL's input delay (the CLKOS3 copy through its DCCA and the primary
network to the LL site), plus the left PLL's static phase, plus the
difference of the two edge clock insertion delays, folded into the accepted
window of the phase check. The left timeline is loaded so that left slot 0
begins D_L after right slot 0, and the right-side position of a left frame
end is ``frame_pos`` + D_L / 2.5 ns bit periods, which is what
``SIDE_OFFSET`` must hold.

A left frame end is rounded on the left bit grid and then moved by whole
bits, so the left grid error, D_L - ``SIDE_OFFSET`` * 2.5 ns, reaches the
pins unchanged. For frame ends 0.15 to 0.85 bit after a reference bit
boundary, as the testbench draws them, the latency is exact for every lane
phase only when D_L lies within 0.375 ns of ``SIDE_OFFSET`` * 2.5 ns. The
routed D_L is not known (nextpnr gives global nets no delay, and
``scripts/llc_offset.py`` fails on run AJ because no pip of the route has a
Trellis delay), and no whole-bit ``SIDE_OFFSET`` covers more than 1.5 ns of
the (3.33, 8.33] ns window. We therefore move the left grid onto the
reference grid at every lock and keep ``SIDE_OFFSET`` at its reset value
of 2.

Grid detector
^^^^^^^^^^^^^

``tm_grid_detect`` compares the two lane clocks. In each lane domain one
flop toggles on the rising edge and a second copies it on the falling edge,
so the two differ in the first half of every period. The other domain
samples both on its rising edge and registers their XOR.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
     - High when
   * - ``right_first_half``
     - right lane clock
     - the right edge lies d_L to 5 ns + d_L after a left edge
   * - ``left_first_half``
     - left lane clock
     - the left edge lies d_R to 5 ns + d_R after a right edge

d_R and d_L are the launch delays of the right and left marker flops. The
outputs are equal only in two bands, high around D_L = 5 ns and low around
0 ns, each d_R + d_L wide and centred (d_R - d_L) / 2 off the grid point.
Both outputs reach the system domain through ``tm_sync``. The flops of the
detector must be placed together, so the floorplan fixes its 14 cells in four
adjacent tiles, one lane clock edge to a tile (Floorplan). Left free in run
BA (seed 7 of 2c73350), the placer put both falling-edge marker flops 34 to
39 tiles from the sample flops, and the routed delay of the left one reached
2.54 ns against the 2.5 ns phase bound of the crossing check. In simulation the marker flops get a
launch delay of 600 ps (``LAUNCH_RIGHT_PS``, ``LAUNCH_LEFT_PS``), because
with none the bands have no width. Synthesis leaves the delay out.

Alignment sequence
^^^^^^^^^^^^^^^^^^

The left PLL drives the left edge clock from CLKOS with
``DPHASE_SOURCE = "ENABLED"`` and ``PHASESEL`` 00. Each pulse of
``PHASESTEP`` moves CLKOS by one eighth of the 1.667 ns VCO period
(208 ps), and CLKOP stays the internal feedback, so the loop does not move.
The edge clocks keep running across a step, so the dividers never skip an
edge and the lane clocks move by the step alone. The sequence runs once per
lock, in the align step of the sequencer.

1. The detector is read at the start position.
2. If the outputs are equal there, the sequence steps until they differ
   (at most 12 steps).
3. It steps until they are equal (at most 30 steps).
4. It counts the n steps until they differ again (at most 12) and steps
   back by (n + 1) / 2, rounded down, with ``PHASEDIR`` inverted.

Only equality is used, so the result does not depend on the ``PHASEDIR``
coding, and a 5 ns jump of one divider would map one band onto the other.
A step is ``PHASEDIR`` set, ``PHASESTEP`` high for two system cycles, 16
cycles of wait (``ALIGN_WAIT``) and 15 reads two cycles apart
(``ALIGN_READS``). Each output is taken as the majority of its 15 reads,
so a step takes a fixed 416 ns whatever the jitter, and a step back with no
reads takes 168 ns. A limit that is passed sets ``align_fault``, and the
sequence goes on to the phase check unaligned. The net step count is kept
in ``align_steps`` (search direction positive), which gives the routed D_L
before alignment as 5 ns less the steps times 208 ps, modulo 5 ns.
Neither register is wired to the register map yet.

The sequence ends with the lane clocks 0 or 5 ns apart. The phase check
keeps ``LEFT_ACCEPT`` at differences 2, 3 and 4. In the models the boundary
between 3 and 4 lies at D_L = 5.0 ns, so the aligned phase is accepted on
either side of it, 1.67 ns inside the window. The other divider phase lies
1.67 ns outside and is rejected, and the divider reset that follows keeps
the alignment because the edge clock period is 5 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - phase step
     - 208 ps
   * - steps, at the limits
     - 60 (12 + 30 + 12 + 6)
   * - alignment time, at the limits
     - 23.9 us (54 steps with reads, 6 without, start read and settle)
   * - resources
     - see ``runs/tb_left_alignment.md``

Residual error
^^^^^^^^^^^^^^

After alignment the left grid error is the sum of these terms. Only the
first is covered by simulation.

- Up to 208 ps from the step size, because each band edge is found to
  within one step.
- Half the difference of the two launch delays d_R and d_L, and half the
  difference of the two lane clock duty cycles.
- The left-right difference between the lane clock at the detector and the
  edge clock at the IDDRX2F.
- Drift of D_L after lock, which nothing corrects while the lanes run. A
  drift changes a detector output only after about half the band width
  (0.6 ns in the models), so the outputs cannot flag the drifts that matter.

The 0.375 ns limit leaves 0.167 ns for the last three terms. nextpnr gives
the primary and edge clock networks no delay, and the speed 8 timing data of
Trellis has no class for ECLK, CLKDIVF, DCC or PLL paths, so no run gives
them. The alignment is therefore exact only up to these unmeasured terms.
The offset cases below show the procedure and the final grid in the models,
not the residual of a device.

The coding of ``PHASESEL`` and ``PHASEDIR``, the step size and the falling
edge of ``PHASESTEP`` are taken from the ecppll template of Project
Trellis, not from a Lattice document. Whether a step glitches the CLKOS
output in the device is not known. The model moves the output from the edge
after the next one without a glitch, so a step back shortens one edge clock
half period by 208 ps. Whether nextpnr sets ``DPHASE_SOURCE`` for the LL
PLL has not been checked in a routed build.

Offset cases
^^^^^^^^^^^^

The cases put the left PLL input delay at the values shown. The latest
lane is lane 9 on the left side or lane 24 on the right side, and every case
keeps ``SIDE_OFFSET`` at 2. An event passes when its output starts 0 to
2.5 ns after the exact E + 400 bit periods. The figures are from the working
tree on top of commit c33ca75 in Verilator, seed 1, each run with
``python3 scripts/run_tb.py --case NAME``. Before the alignment, at commit
9f497f1, ``relock_left_offset_low`` was 3,371 to 3,565 ps late and the two
high cases were 0.83 to 1.07 ns early.

.. list-table::
   :header-rows: 1

   * - Case
     - Input delay (ns)
     - Latest lane
     - Output after E + 400 (ps)
     - Result
   * - ``relock_left``
     - 0
     - left
     - 1,147 to 1,178
     - pass, 417 events
   * - ``relock_left_offset_low``
     - 3.4
     - left
     - 872 to 1,065
     - pass, 510 events
   * - ``relock_left_offset_inner_low``
     - 5.1
     - left
     - 1,536 to 1,614
     - pass, 411 events
   * - ``relock_left_offset_inner_high``
     - 7.4
     - left
     - 1,604 to 1,672
     - pass, 442 events
   * - ``relock_left_offset_high``
     - 8.3
     - left
     - 1,431 to 1,471
     - pass, 468 events
   * - ``relock_right_offset_low``
     - 3.4
     - right
     - 1,341 to 1,460
     - pass, 471 events
   * - ``relock_right_offset_high``
     - 8.3
     - right
     - 1,162 to 1,180
     - pass, 503 events

Relock time
^^^^^^^^^^^

The output must carry correct events again within 200 us of the reference
return. The cases check this with ``settle_frames`` at its default of 500
frames of 400 ns, and they hold the start-up from power-up to the same 500
frames (``startup_frames``). The table gives the parts in the models, in
Verilator on commit ec5d1ac. The start-up column is ``reset_system``
on seed 4 (five tries) and the relock column the second return of
``relock_left`` on seed 4 with 16 tries (below).

.. list-table::
   :header-rows: 1

   * - Part
     - Start-up (us)
     - Relock (us)
   * - system PLL lock
     - 32.7
     - none
   * - first good monitor window after power-up or the return
     - 8.2
     - 16.0 (8.2 to 16.4)
   * - reference PLL lock
     - 20.4
     - 20.4
   * - left PLL lock, ``ref_good`` rising 4.1 us into it
     - 20.5
     - 20.5
   * - stop, divide and restart
     - 0.4
     - 0.4
   * - left grid alignment, 30 steps (23.9 at its limits)
     - 12.1
     - 12.1
   * - first phase check, one step and 16 periods
     - 1.4
     - 1.4
   * - each rejected try
     - 1.42
     - 1.42
   * - core, left and right releases and the start enable
     - 2.1
     - 2.1
   * - lane realignment after the right release (62 to 81 in the unit tests)
     - 61.6 to 66.0
     - 59.7 to 69.3
   * - latch of E after the last lane
     - 0.9
     - 0.8
   * - first output frame after the latch
     - 1.2
     - 1.3

A rejected try is four steps of 128 ns and a new measurement of about
0.88 us. The PLL locks and the monitor's last three windows run side by
side, so the monitor costs only its first good window.

With 16 tries, the sequencer's limit, the start-up output began at 187.6 us
(event 465) and a relock 164.9 us after the return. Both runs forced the
divider start phases of tries 2 to 16, so that the first 15 tries were
rejected and the last accepted, in a copy of the testbench that is not in the
repository. Without forcing, the start-up output began at 168.8 us (two
tries, seed 1) and 171.2 to 172.8 us (five tries, seed 4), and the relocks of
``relock_left`` and ``relock_right`` on seeds 1 and 4 took 140.9 to 152.1 us
(one to eight tries). Before the short steps and the early PLL release
(commit 33fff96) a rejected try cost 2.95 us, five tries ended the start-up
at 206.0 us, and the relocks took 166.7 to 190.5 us.

The runs with 16 tries leave 14.0 us at start-up, where event 500 is due at
201.6 us, and 35.1 us at a relock. At start-up that covers either the
alignment at its limits (11.8 us more) or the lane realignment at the longest
of the unit tests (13.6 us more), but not both. The PLL lock time of the
device is not known, and each model PLL locks 20.4 us after its reset is
released (102 output realignments of eight reference cycles), so the 200 us
hold only for the models.

Crossing marks
~~~~~~~~~~~~~~

Every register of the clocking, timeline and output units that takes a
signal from another clock carries ``(* tm_cdc = "<method>:<bound_ns>", keep
*)``.

.. list-table::
   :header-rows: 1

   * - Method
     - Registers
     - Bound
   * - ``sync``
     - first flop of ``tm_sync`` (locks, reference pin, requests, measure,
       start enable, phase results, relock toggle)
     - 8.0 ns
   * - ``reset``
     - every flop of ``tm_reset_sync``
     - 8.0 ns
   * - ``bus``
     - skip values into the system domain, read after their valid level
     - 8.0 ns
   * - ``static``
     - event numbers carried with the strobes, the relay phase, the left
       strobe delay, E into the core
     - 20.0 ns
   * - ``phase``
     - Johnson counter samples (2.5 ns), right strobe into the core (3.0 ns),
       relay into the left lane domain (6.0 ns)
     - as given
   * - ``schedule``
     - output summary and payload words read by the right lane clock
     - 10.0 ns

The right strobe leaves on the anchor phase, at most 1.67 ns after a core
state change as sampled, so it meets the next core edge when the counter
route, the strobe route and the setup time add to less than 6.67 ns, which
the 2.5 and 3.0 ns bounds leave 1.0 ns of. The relay leaves on the core edge
where the counter enters the left skip state, which no left edge samples, so
the next left edge comes at least 8.33 ns later. Its hold side needs the relay
route to be no more than 1.67 ns shorter than the left counter route. The
crossing check tests maxima only, so that minimum is not checked.

``gear_rst`` reaches the IDDRX2F and ODDRX2F resets straight from the
sequencer and has no capture register that could carry a mark. The crossing
check accepts it at those resets (LSR of IOLOGIC and SIOLOGIC) and nowhere
else, by the rule that it changes only while the edge clocks are stopped.
``tb/unit/cdc/tb_gear_rst.v`` asserts the rule over two relocks: no edge of
either edge clock may come within 10 ns of a change of ``gear_rst``, before
or after it. The testbench fails when the edge clocks are kept running.

Timeline and fixed latency
--------------------------

Each reference-family domain has one ``tm_timeline``: a slot counter of one
frame period (40 lane or 48 core cycles) and a 24-bit event counter that
counts at every wrap to slot 0.

The right timeline is the origin. It starts at slot 0, event 0, on the first
anchor after the sequencer's start enable, and never on a reset release. At
slot 21 it issues a one-cycle strobe, which leaves on the edge of slot 22, an
anchor phase. The strobe toggles a flop that the core samples. The core
timeline loads slot 30 and the right event number on the cycle after it sees
the toggle change, which puts core slot 0 1.67 ns after right slot 0. The core
relays the strobe as a toggle on its next edge in the left skip state. The
relay arrives one left cycle later for each step of the skip difference below
4, so the left domain delays it by 4 less the difference and then loads slot
32 with the same event number, and left slot 0 comes D_L after right slot 0. The strobe repeats every frame. A timeline that is
already running takes it again and raises ``resync`` if that moved it.

.. list-table::
   :header-rows: 1

   * - Timeline
     - Period
     - Load on strobe
     - Slot 0 after right slot 0
   * - right lane
     - 40
     - 0, at the first anchor
     - 0
   * - core
     - 48
     - 30
     - 1.67 ns
   * - left lane
     - 40
     - 32
     - D_L

The unit test relocks eight times with random divider phases and finds these
three relations and the event numbers unchanged. With every skip difference
accepted it fails, because the left timeline moves by 5 ns between locks. The
same test checks the reset rules below at every relock: the core reset rises
at least 50 ns after the last core clock edge, a PLL reset comes at least
50 ns after the last edge clock edge, and no clock pulse is short. With the
core gate held open it fails.

Bit positions and E
~~~~~~~~~~~~~~~~~~~

Bit position b of right slot period n is the bit period that begins at the
pins b bit periods after the right lane clock edge at which slot 0 of event
n begins. E is ``e_pos`` of ``tm_input_end``, and the last bit of the latest
frame ends at position ``e_pos`` + 1.

Launch
~~~~~~

``tm_launch`` gives the core's ``launch`` and ``event_number``. The E of
event n, written E(n), is ``e_pos`` as it stands at right slot 0 of n. Both
the launch and the output placement use E(n), so the two sides agree on
every event, also across a move of E.

``tm_input_end`` moves E only on the lane edge that ends slot 36, which is
30 ns before right slot 0 of the next event. E enters the core through a
``static`` capture of two flops, and ``tm_launch`` takes it on the core
edge that ends slot 4, when both flops agree. That edge is 43.3 ns after
right slot 0, and the first flop sampled E at least 45 ns after the move
even with the 20 ns bound of the mark on its route. The next move is 370 ns
after right slot 0.

The last bit leaves the pins 0.3 E + 0.1 core cycles after core slot 0, so
event n is launched at cycle ``LAT_LANE_RX`` + 1 + floor(3 E(n) / 10) of
its frame, 11 to 58. The launch window of event n runs from core slot 11
of n to core slot 10 of n + 1, which holds at most one launch.

A window whose E is before that of the window before sends no launch. This
happens in two cases:

- A return of E by d bits, at most 80. The launch at the new E would come
  0.3 d cycles (rounded either way) less than a frame after the one before,
  36 cycles at d = 40 and 24 at d = 80. The output leaves the frame of that
  event out (Moves of E), so the launch would only cost the core.
- A forward step across the end of the frame period (E + d >= 160). The
  frames of that event were launched one window earlier under the old
  numbering.

A return across the start of the frame period (E from 5 to 125, say) makes
E larger, so that window launches. The lane numbering then skips one event,
so no frame is cut short.

The core needs its launches at least 43 cycles apart. ``tm_core`` takes the
event number at start (``launch`` + 3) and hands it on at the merger start
(``launch`` + 46), so a closer start replaces the number of the event
before, and a merger start less than ``LAT_RESOLVE`` (38) cycles after the
one before restarts the resolution of that event. With the rule above, two
launches in neighbouring windows are 48 cycles apart plus the change of
the launch cycle, which is never negative. Across a window without a launch
they are 96 cycles apart less at most 47, so no two launches are less than
48 cycles apart.

``event_number`` is the window's number up to its launch and the next
number after it. A window without a launch counts as launched from its
first cycle, so the number of the next launch is in place at least 48
cycles before it. The window in progress at a core restart has no launch
and counts as launched for the same reason. Otherwise a launch early in the window after it, at an E
below 14, would come less than four cycles after its number.

``tb_tm_launch_steps`` moves E at right slot 37 from every value by +2, +8,
+40, +79, -2, -8, -40 and -80 bits (modulo 160). It checks the event number
and cycle of every launch against the rules above, that the number is held
for four cycles before each launch, and that launches are at least 43
cycles apart. It passes 9,601 launches with 639 windows without a launch
and launches at least 48 cycles apart, also with 20 ns added to the route
of E. With 75 ns added, so that E arrives after the take, it fails, and so
does a spacing rule of 49 cycles. The rule before this one launched after
every return and left out only the forward steps across the period end. It
fails the spacing check with launches 24 and 36 cycles apart (steps of -80
and -40), and on its own launches it fails the number check on the 38
forward steps across the period end to an E of 0 to 13.

Output placement
~~~~~~~~~~~~~~~~

The first bit of the output frame of event n leaves the pins at right-side
bit 160 n + E(n) + 401, which is E + 400. A stream group of four bits made
in lane cycle c passes two registers and the ODDRX2F, which takes it on the
next lane clock edge and drives its first bit one lane period later, so it
reaches the pins at cycle c + 4. Frame group 0 of event n is therefore made
at lane cycle 40 n + floor((E(n) + 1) / 4) + 96, and the stream is delayed
by (E(n) + 1) mod 4 bits in the output gearbox before the ODDRX2F.

The output keeps E of the current event and the three before, taken at the
end of right slot 39. The frame group is a register loaded from the slot
count less the lead of the next cycle, so every decision below starts from
flip-flops.

.. list-table::
   :header-rows: 1

   * - Frame group
     - Output side
   * - 36
     - picks E(m) of the next frame's event m
   * - 38
     - from the lead of E(m), decides whether E moves and whether group 39
       captures, and sets the event number to capture
   * - 39
     - copies the event numbers, valid bits and track word halves of both
       summary halves, reads the fields of the half that the parity of m
       selects (40 to 47.5 ns before the first bit of m at the pins), and
       takes E(m) if it differs
   * - 0
     - compares the copied number of that half with m, which decides whether
       the frame is sent or late, copies the summary fields from the block
       RAM output into fabric registers, sends the constant first header
       nibble
   * - 1
     - builds the rest of the header from the fabric copy
   * - 1, 9, 17, 25
     - fetch track word 0 to 3 of every lane from its block RAM copy, in the
       half that the summary names
   * - 2, 10, 18, 26
     - copy the fetched word into a fabric register
   * - 0 to 35
     - header, four words, CRC over the groups as they leave
   * - 36 to 39
     - CRC
   * - 5, 13, 21, 29, 37
     - spy writes of the four track words and the frame record

The block RAM outputs (``frame_fields`` and ``track_word``) are read only
into fabric registers, because their clock-to-output time is 4.26 ns
without the output register. The frame record on the spy port has the
layout of the input status word: the frame number in 35:12, equal to the
event number of the input records of the same event, the tag sent in 11:7,
the count in 6:4, a one in bit 3, the late flag in bit 2 and the lane's two
header flags in 1:0.

Summary schedule
~~~~~~~~~~~~~~~~

The core must write the summary at least two core cycles (16.7 ns) before the
capture. The summary store takes it on the core edge that ends the cycle
``launch`` + 100. The launch comes 10.0 to 10.9 core cycles after E, so the
write is at E + 925 to E + 932.5 ns. The capture is on the lane edge that ends
group 39, at E + 952.5 to E + 960 ns. The two depend on E(n) together, and
over its 160 values the spacing runs from 20.0 ns (2.4 core cycles) at
E = 10 mod 20 to 35.0 ns (4.2 core cycles) at E = 3 mod 20. Because the
capture of event n is placed with the same E(n) as its launch, the spacing
also holds for the first event after a move. A capture at group 38 gave 10.0
to 25.0 ns.

The summary store keeps a summary in the half that the parity of its event
number selects. Its fields go into block RAM, and bits 15:1 of its number,
its valid bit and the half of its track words (``ob_meta_half``) go into
flip-flops. The capture copies those flip-flops of both halves as they are
into ``copy_number``, ``copy_valid`` and ``copy_payload``, so the only
fabric paths from the core clock into the lane clock are plain register to
register routes. They carry the ``schedule`` mark with a bound of 10.0 ns.
With the write at least 20.0 ns before the capture, that leaves 10.0 ns for
the skew and jitter between the two PLL outputs. In group 0 the copy of the
frame's half is compared with the frame's number. The result decides at
once whether the frame is sent and whether it counts as late, and
``summary_ok`` holds it from group 1 on. The fields and track words cross
inside their block RAMs. No register that takes E reads the core clock, so
none carries a mark.

``tm_core`` writes the 30 track words of an event on the core edges 52 to
23 cycles before its summary, while the merger runs, so the words of event
n + 1 begin 4 cycles before the summary of n while E holds. The words of
each launched event go into the other half from those of the launch
before, whatever the event numbers do, and the summary names the half. A
forward step across the end of the frame period skips an event number, so
halves chosen by the number would put two events one frame apart into the
same half. With halves chosen per launch, the next write into the half of
n is for the launch after next. With launches 48 cycles apart it begins 44
core cycles after the
summary write of n, and 45 after a forward step across the end of the
frame period. The last fetch of n is at the end of group 25, at most 295 ns
(35.4 core cycles) after that summary write, which leaves 8.6 cycles.

A return of E by d bits gives no launch for the first event at the new E,
so the launch after the return comes about 96 - 0.3 d cycles after the
last one at the old E, at least 72. Its words go into the half of the event
two launches before, and begin at least 68 cycles after that event's
summary write, which leaves 32.6 cycles after its last fetch. The launch
after it is 48 cycles later, with the same margin in the other half. A
launch at the new E would come about 0.3 d cycles sooner than a frame,
and for d above about 29 bits its words and those of the next launch would
reach the halves of the two events before the return ahead of their last
fetch.

Moves of E
~~~~~~~~~~

When E(m) differs from the E in use, group 39 takes it, and the first frame
sent after that carries the latency-step flag (lane 1, flag bit 1). The
output path sets the flag itself. The core's own latency-step bit (summary
bit 106) is not used, because the slot reader can put it on the last event
launched at the old E.

- A later E in the same lead group sends frame m at the next group 0 with
  the new residual. Every stream group carries its own residual through the
  gearbox, so the last bits of frame m - 1 still leave with the old one.
- A later E with a larger lead moves the frame group back, and the summary
  of m is captured at its new group 39.
- An earlier E would start frame m before frame m - 1 ends, so frame m is
  not sent, and the next frame is m + 1. This includes a forward step across
  the end of the frame period. In both cases ``tm_launch`` gives event m no
  launch, so it has no summary and no track words.
- A move from E = 159 to 0, 1 or 2 shortens the lead by one frame. The frame
  of m + 1 then starts at the next group 0, and its summary is captured at
  this group 39.

After E is latched the output stays idle until the first event whose summary
is in place, so the events before the core's first launch send nothing. From
then on, when the summary does not carry the frame's event number, the output
sends an empty frame with count 0, the late flag and the previous tag plus
one.

Output tests
~~~~~~~~~~~~

The unit test (``tests/rtl/test_tm_output.py``) checks every bit of 20
frames on four lanes against a model of E(n) + 400, and requires every other
bit between them to be idle. Its core clock has core slot 0 1.67 ns after
right slot 0, and it writes each summary in the cycle ``launch`` + 100 with
the launch cycle of E(n), and the track words on the edges 52 to 23 cycles
before it, in the other half from the launch before, as ``tm_core`` does.
It launches every event that ``tm_launch`` launches. E moves on the edge
that ends right slot 36.

.. list-table::
   :header-rows: 1

   * - Case
     - Values
   * - placement, step of 3 bits
     - twelve values of E, covering every residual and both sides of the
       lead change at E = 95
   * - steps inside one group
     - +1 and +2 at E = 136, +1 at E = 2
   * - latency steps
     - +2, +8 and +40 at E = 37, +40 at 110, -2, -8, -40 and -80 at 100,
       -80 at 60, +79 at 140 and -8 at 3, each with the core's step bit on
       the first event at the new E and on the one before
   * - summary spacing
     - all 160 values of E, fails below 16.7 ns
   * - track word halves
     - out of step with the event numbers (every other case) and in step
   * - failing checks
     - the write one core cycle late, the model one bit late, the flag
       expected one event late, a sent frame taken as idle, the summary
       naming the half by the event number

The output path before this change fails all ten latency-step cases with the
core's bit on the event before the move. With the bit on the first event at
the new E it fails six of them, among them +8 at E = 37 with a capture
6.7 ns after its write, and passes +2 and +40 at E = 37, -80 at 60 and -8
at 3. The forward steps across the end of the frame period (E = 159 by +3
and E = 150 by +20) failed while the halves followed the event number, and
pass with the halves chosen per launch. The return by 40 bits at E = 100
failed on both positions of the core's step bit while the test launched
the first event at the new E, 36 cycles after the one before, because the
words of events 14 and 15 overwrote track words of events 12 and 13 before
their last fetch. With that launch left out, as ``tm_launch`` leaves it
out, the returns by 40 and 80 bits at E = 100 pass on both positions.

The forwarded clock is a fifth ODDRX2F driven with 1, 0, 1, 0, so it rises at
the start of every even bit, edge-aligned with the data. The I/O cell models
have no output delay, so the pin-to-pin figures above leave out the device's
input and output buffer delays.

Resets
------

Every reference-family domain has a reset with asynchronous assertion and
release on its own clock (``tm_reset_sync``, three flops). Units reset
synchronously. No core reset reaches a running core clock. The DCCA gate is
closed on a falling edge first, the reset is asserted while the clock is
stopped, the clock is restarted with the reset held, and the reset is released
on a clock edge. EBR address, data and enable registers therefore change only
on clock edges, and a table never sees an address change inside its setup
time. The PLLs are reset only with the core gate closed and the edge clocks
stopped, so a pulse cut short by the PLL never reaches a register.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Sequence
     - Result
   * - core
     - gate closed, reset asserted 512 ns later, held while requested and at
       least 512 ns, clock restarted, reset released 512 ns later
     - tables keep their contents, the core timeline waits for the next
       strobe, events in flight are lost and sent as late frames
   * - left lane
     - asserted with the clock running while requested, released on a clock
       edge
     - left lanes realign, the left timeline waits for the next relayed
       strobe
   * - right lane
     - as the left lane
     - E is cleared, the right timeline restarts on the next anchor at event
       0, and the core and left timelines follow its next strobe. The framer
       stops at once, so an output frame on the pins is cut, which can be
       the frame of the fourth event before the one whose input frame the
       reset meets. The output starts again when E is latched again
   * - reference loss
     - the loss sequence above, then the start-up sequence from hold
     - every lane realigns and E is latched again

The lane domains hold no table. Their EBRs hold the lane buffers and spy
records, which are rewritten every event, so their resets are asserted with
the clock running.

The strobe toggle of the right timeline and the relay toggle of the core are
never reset. A reset of their own domain would otherwise show the far side a
change, and its timeline would load a stale event number at a random slot.

When the slot reader takes the expected tag anew, after a core reset or a
new latch of E, it takes it only from a lane whose slot carries the event
number of the launch. A slot written before a reset or a move of a timeline
therefore cannot set a tag that every current lane then fails.

A reset of one domain alone is asked for by a level on ``request_core``,
``request_left``, ``request_right``, ``request_system`` or ``request_rgmii``
of ``tm_clocking``. No register drives them yet. ``tm_top`` loads them with
zero on every system clock, on nets of the same names, which a testbench
forces. They are not tied off, because Verilator 5.046 keeps a forced value
after release on a net whose only driver is a constant, and the reset would
then never end.

Interface timing budgets
------------------------

Every external interface has a budget below, in ns, with the margin in the
last row. Each figure is marked with its source:

- datasheet: a device or standard figure, with its document and section.
  Device figures come from the ECP5 and ECP5-5G High-Speed I/O Interface
  technical note (section 5.13, timing analysis of the receive and transmit
  interfaces), or from the cell models of the Trellis timing database for
  speed grade 8, named by cell and mode.
- routed: a figure of the routed device, from ``scripts/io_timing.py`` on the
  SDF of run CK (seed 3 of the release run of 400c2bf, ``runs/pnr_seed3.md``),
  recorded in ``runs/io_timing_seed3.md``.
- derived: arithmetic on the rows above, shown in the row.
- assumed: read nowhere and not measured. Every assumed figure must be
  replaced by a data sheet figure or a board measurement before release.

nextpnr writes one fixed figure for each kind of pad path (0.050 ns from the
pad buffer to the I/O register, 0.100 ns from the register or the input delay
onwards, 0.250 ns to a PLL or clock buffer) and zero for every edge clock and
primary clock arc. The pin-level terms of every budget therefore come from
datasheet and assumed figures, and the routed figures are those of the
transfers between the I/O registers and the fabric.

LVDS inputs
~~~~~~~~~~~

Each lane passes a DELAYF and is sampled by an IDDRX2F on the edge clock of
its side. The aligner places the sample in the eye and the drift probes keep
it there (see Alignment and Drift tracking). The probes look 20 taps to
either side of the sample, so they can tell which edge is near only while the
eye that is left at the sampler is wider than two probe distances.

.. list-table::
   :header-rows: 1

   * - Contribution
     - ns
     - Source
   * - bit period
     - 2.500
     - derived, 1 / 400 Mb/s
   * - sender jitter at its pins, peak to peak
     - -0.300
     - assumed
   * - intersymbol interference of cable and connectors
     - -0.200
     - assumed
   * - reference jitter not common to sender and board
     - -0.100
     - assumed
   * - IDDRX2F sampling window on a PLL edge clock
     - -0.688
     - datasheet, receive aligned interface at 400 MHz, 0.344 ns either
       side of the centre
   * - eye left at the sampler
     - 1.212
     - derived, 2.500 - 0.300 - 0.200 - 0.100 - 0.688
   * - two probe distances of 20 taps
     - -1.000
     - derived, 2 x 20 x 0.025, tap of 25 ps assumed
   * - margin
     - 0.212
     - derived

The receive centered figure of the same note is 0.320 ns of setup and of hold
(0.640 ns), and the Trellis model of IDDRX2F gives 0.284 ns of setup and
0.098 ns of hold at the cell. We take the larger aligned figure, because it
also covers the PLL clock path. The note gives figures at the maximum rate
only, and we use them unchanged at 200 MHz.

Drift and the tap size change this as follows:

- The drift of 0.25 ns per ms moves the eye by at most 0.100 ns between two
  probes (1,000 frames, 400 us), so while the margin is positive the sample
  stays at least 0.500 - 0.100 = 0.400 ns inside the eye that is left.
- With taps of 30 ps (+20 %, assumed) the probes sit 0.600 ns out and the
  margin falls to 1.212 - 1.200 = 0.012 ns. A centre set 50 taps from one
  edge then lies 50 x 0.005 = 0.250 ns off the middle, which leaves 0.356 ns
  to the near edge until the probes move it back.
- With taps of 20 ps (-20 %) the margin is 0.412 ns, but the scan of taps 0
  to 124 covers 2.480 ns, less than a bit period. It is sure to find an edge
  only with taps of about 2.500 / 124 = 0.0202 ns or more, and otherwise the
  lane can end up at tap 64.
- When the eye that is left is narrower than two probe distances, both probes
  fail and nothing moves. The lane then keeps its frames only while the total
  drift stays under half of that eye.

The frame ends of the lanes must lie within 79 bit periods of each other, so
that ``tm_input_end`` can compare them, and a lane that realigns after E is
latched must end inside ``SKEW_WINDOW`` (16 bit periods, 40.0 ns, by default).

.. list-table::
   :header-rows: 1

   * - Contribution
     - ns
     - Source
   * - compare range of ``tm_input_end``
     - 197.5
     - derived, 79 x 2.5
   * - frame launch spread between the senders
     - -10.0
     - assumed
   * - cable length spread, 2 m at 5 ns per m
     - -10.0
     - assumed
   * - DELAYF range, 128 taps
     - -3.2
     - derived, 128 x 0.025
   * - frame end resolution, one bit period
     - -2.5
     - derived, see Frame end and event number
   * - ``SIDE_OFFSET`` rounded down to whole bits
     - -2.5
     - derived, see Left-to-right offset
   * - margin
     - 169.3
     - derived

A lane that realigns can end one bit period later than before, when the new
centre samples the next bit, so its step after E is 2.5 ns against the
window of 40.0 ns, a margin of 37.5 ns. A sender that restarts its frames at
another place is outside this budget, and the rules of Input end and skew
window apply to it.

The routed figures of the lanes are lane clock paths. In run CK the IDDRX2F
outputs reach the fabric within 3.761 ns on the left (``lane_in[14]``) and
2.866 ns on the right (``lane_in[25]``), and the delay controls (``MOVE``,
``LOADN``, ``DIRECTION``) within 3.614 and 3.437 ns, all well inside the
10 ns lane period. They do not enter the eye budget, and neither does the
edge clock skew between lanes, because every lane is aligned on its own.

LVDS outputs
~~~~~~~~~~~~

The four data lanes and the forwarded clock leave ODDRX2F cells on the right
edge clock, all in bank 2. The forwarded clock changes with the data, so the
downstream receiver must delay its clock or its data by half a bit (1.25 ns)
to sample in the middle. Edge clock jitter is common to data and clock, and
it cancels for a receiver that samples with the forwarded clock.

.. list-table::
   :header-rows: 1

   * - Contribution
     - ns
     - Source
   * - bit period
     - 2.500
     - derived, 1 / 400 Mb/s
   * - data against the forwarded clock at the pins
     - -0.320
     - datasheet, transmit aligned interface at 400 MHz, 0.160 ns before
       and after the clock edge
   * - duty cycle distortion of the forwarded clock
     - -0.100
     - assumed
   * - cable skew between the data pairs and the clock pair
     - -0.100
     - assumed
   * - intersymbol interference of the cable
     - -0.200
     - assumed
   * - setup and hold of the downstream receiver
     - -0.500
     - assumed
   * - margin, shared by setup and hold
     - 1.280
     - derived

The routed figure is the transfer from the fabric into the ODDRX2F data
inputs, at most 3.811 ns in run CK (``out_data[3]``). Against the lane
period it leaves 10.000 - 0.395 - 3.811 - 0.092 = 5.702 ns, with the flop
clock-to-output of the SDF and the ODDRX2F setup of the Trellis model. The
pins change 0.975 + 0.958 = 1.933 ns after the edge clock reaches the I/O
cell (Trellis, typical ODDRX2F and LVDS output buffer). That delay and the
input buffer's 0.437 ns are constant and are not in the pin-to-pin figures
of Output placement.

RGMII receive
~~~~~~~~~~~~~

The PHY delays ``rgmii_rxc`` by 2 ns itself (see System and RGMII domains),
so the data is centred on the clock at the pins. ``rgmii_rxc`` enters on
PCLKT0_0 and reaches the five IDDRX1F cells of bank 0 over the primary
clock network, and the data pins have no delay element. T is the insertion
delay of that clock route from its input buffer to the I/O cells.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Setup ns
     - Hold ns
     - Source
   * - PHY data valid around the clock edge at its pins
     - 1.200
     - 1.200
     - datasheet, RGMII 2.0 timing table, TsetupT and TholdT of a
       transmitter with internal delay
   * - trace skew between data and clock
     - -0.050
     - -0.050
     - assumed
   * - LVCMOS25 input buffer of the data, slowest and fastest
     - -0.876
     - 0.826
     - datasheet, Trellis LVCMOS25 input
   * - LVCMOS25 input buffer of the clock, fastest and slowest
     - 0.826
     - -0.876
     - datasheet, Trellis LVCMOS25 input
   * - clock insertion T
     - T
     - -T
     - not available
   * - IDDRX1F setup and hold
     - -0.305
     - -0.197
     - datasheet, Trellis IDDRX1F
   * - margin
     - 0.795 + T
     - 0.903 - T
     - derived

The receive path holds only while T stays below 0.903 ns, and nothing yet
bounds T. nextpnr writes zero for it, and the Trellis database has no
figure for the primary network. The High-Speed I/O note meets this case with
an input delay on the data that matches the clock insertion (a centered
receive interface), which this design does not have. Until T is known the
hold side of this budget is open, and so is the choice between the PHY's
receive delay and a data delay in the FPGA. T must come from the data
sheet's setup and hold of a GDDRX1 centered receive interface with a PCLK
clock input, or from a board test that steps the PHY's receive clock delay
and counts frames with a bad FCS.

The routed figure is the transfer out of the IDDRX1F cells, at most 1.309 ns
in run CK (``rgmii_rxd[3]``), which leaves 8.000 - 0.281 - 1.309 = 6.410 ns
of the receive period less the capture flop's setup, with the Trellis clock
to output of IDDRX1F. The receive clock meets 125 MHz in that run (179.8 MHz).

RGMII transmit
~~~~~~~~~~~~~~

``rgmii_txc`` leaves an ODDRX1F driven with 1 and 0, so clock and data leave
the FPGA with aligned edges, and the PHY must add the 2 ns clock delay in its
transmit path. The FPGA then only has to keep the skew between
``rgmii_txc`` and the data at its pins inside the transmitter skew of the
standard.

.. list-table::
   :header-rows: 1

   * - Contribution
     - ns
     - Source
   * - allowed skew at the transmitter pins, either way
     - 0.500
     - datasheet, RGMII 2.0 timing table, TskewT
   * - primary clock network skew between the six I/O cells of bank 1
     - -0.100
     - assumed, zero in the SDF
   * - ODDRX1F clock to output, spread
     - -0.004
     - datasheet, Trellis ODDRX1F, 0.739 to 0.743
   * - LVCMOS25 output buffer, spread
     - -0.030
     - datasheet, Trellis LVCMOS25 output, 1.736 to 1.766
   * - rise and fall difference, since ``rgmii_txc`` uses both edges
     - -0.100
     - assumed
   * - trace skew between data and clock
     - -0.050
     - assumed
   * - margin, either way
     - 0.216
     - derived

The routed figure is the transfer from the fabric into the ODDRX1F data
inputs, at most 1.146 ns in run CK (``rgmii_txd[3]``). It leaves
8.000 - 0.395 - 1.146 - 0.100 = 6.359 ns of the system period, with the
setup that the SDF gives the I/O cell. The system clock meets 125 MHz in
that run (134.5 MHz).

MDIO
~~~~

``mdc`` is the system clock divided by 64, a period of 512 ns with 256 ns
high and 256 ns low. ``tm_mdio`` changes ``mdio`` on the system edge that
takes ``mdc`` low, and takes a read bit on the edge that takes ``mdc`` high.
The read bit comes out of a two-flop synchronizer, so the pin was sampled two
system cycles (16 ns) before that edge. The PHY must see 10 ns of setup and
hold, and drives read data 0 to 300 ns after ``mdc`` rises (IEEE 802.3,
clause 22, management interface timing).

.. list-table::
   :header-rows: 1

   * - Write, FPGA to PHY
     - Setup ns
     - Hold ns
     - Source
   * - half period of ``mdc``
     - 256.000
     - 256.000
     - derived, 32 x 8
   * - route of ``mdio`` later than ``mdc``, or ``mdc`` later than ``mdio``
     - -0.007
     - -0.343
     - routed, run CK, 0.796 - 0.789 and 0.964 - 0.621
   * - trace skew
     - -0.100
     - -0.100
     - assumed
   * - PHY setup and hold
     - -10.000
     - -10.000
     - datasheet, IEEE 802.3 clause 22
   * - margin
     - 245.893
     - 245.557
     - derived

The synchronizer's first flop samples 16 ns before the internal edge that
raises ``mdc``. That edge reaches the PHY 2.525 to 2.730 ns later (routed
0.789 to 0.964 ns in run CK, and the Trellis LVCMOS25 output buffer, 1.736
to 1.766 ns), and ``mdio`` reaches the synchronizer 1.462 to 1.642 ns after
its pin (the Trellis LVCMOS25 input buffer, 0.826 to 0.876 ns, and routed
0.636 to 0.766 ns), so the flop sees the pin as it was that much earlier.
The pin is therefore sampled 16 + 1.462 + 2.525 = 19.987 to
16 + 1.642 + 2.730 = 20.372 ns before ``mdc`` rises at the PHY. Earlier
versions of this budget subtracted the input delay instead of adding it.

.. list-table::
   :header-rows: 1

   * - Read, PHY to FPGA
     - Setup ns
     - Hold ns
     - Source
   * - period of ``mdc``
     - 512.000
     -
     - derived, 64 x 8
   * - PHY output delay after ``mdc`` rises, latest and earliest
     - -300.000
     - -0.000
     - datasheet, IEEE 802.3 clause 22
   * - pin sampled before ``mdc`` rises at the PHY, latest and earliest
     - -20.372
     - 19.987
     - derived above
   * - traces of ``mdc`` and ``mdio``
     - -0.200
     - -0.200
     - assumed
   * - margin
     - 191.428
     - 19.787
     - derived

The enable of ``mdio`` changes on the same edge as the data, through an
inverter LUT whose output route is 0.714 ns at most in run CK. The turnaround gives the
PHY a whole bit period, so the enable needs no budget of its own.

Reference input
~~~~~~~~~~~~~~~

``ref_clk`` enters on the URC PLL input (C18/D17). The reference PLL compares
at 40 MHz (``CLKI_DIV`` 1) and runs its VCO at 600 MHz, and the left PLL takes
a 40 MHz copy from CLKOS3 over the primary network.

.. list-table::
   :header-rows: 1

   * - Frequency
     - MHz
     - Source
   * - nominal
     - 40.00
     - requirement
   * - lowest that the reference-loss monitor accepts
     - 39.06
     - derived, 320 edges in 1,024 system cycles, 320 / 8.192 us
   * - highest that the reference-loss monitor accepts
     - 41.02
     - derived, 336 / 8.192 us
   * - lowest and highest for a VCO of 400 to 800 MHz
     - 26.67 and 53.33
     - derived, 40 x 400 / 600 and 40 x 800 / 600, with the VCO range
       assumed until it is read from the data sheet's sysCLOCK PLL timing

The monitor therefore declares the reference lost well before the PLL would
lose lock. Its count is referred to the 25 MHz oscillator, whose tolerance
(50 ppm, assumed) moves these limits by 0.002 MHz.

.. list-table::
   :header-rows: 1

   * - Jitter into the reference PLL
     - ns
     - Source
   * - input jitter that the PLL accepts, peak to peak
     - 0.400
     - assumed, to be read from the data sheet's sysCLOCK PLL timing
   * - reference jitter at the board input
     - -0.100
     - assumed
   * - LVDS input buffer
     - -0.020
     - assumed
   * - margin
     - 0.280
     - derived

The jitter that the PLL passes on reaches the sampling of the LVDS inputs,
where the sampling window of the receive aligned interface covers the PLL
clock path. The left PLL adds its own jitter to that of the CLKOS3 copy and
the primary network, and no figure for either is known yet.

The routed figures are 0.250 ns from the pad to the PLL input, which is the
fixed figure of nextpnr, and 6.172 to 6.993 ns in run CK from the pad to the
reference monitor, whose synchronizer samples the pin as data on the system
clock. No register is clocked from the pin, so the route enters no setup
or hold check, and it only delays the monitor's count by less than one
system cycle.

Figures still missing
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - How it will be obtained
   * - insertion delay and skew of the primary clock network at the I/O
       cells (T above)
     - RGMII receive and transmit
     - data sheet, setup and hold of the GDDRX1 receive and transmit
       interfaces with a PCLK clock, because nextpnr writes zero
   * - DELAYF tap size and its spread
     - LVDS inputs
     - data sheet, input delay characteristics
   * - sampling and output windows at 200 MHz
     - LVDS inputs and outputs
     - data sheet, external switching characteristics, where the note
       gives the maximum rate only
   * - PLL input jitter tolerance and output jitter
     - reference input, LVDS inputs
     - data sheet, sysCLOCK PLL timing
   * - sender jitter, cable, downstream receiver, trace skews, reference
       jitter
     - all
     - the link specifications of the detector and the downstream trigger,
       and the board layout
   * - left PLL input delay (D_L)
     - skew window
     - see Left-to-right offset, not given by nextpnr for a global net
