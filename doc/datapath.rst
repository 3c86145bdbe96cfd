Datapath formats and arithmetic
===============================

This part of the specification fixes every bit that travels from the detector
pins to the comparator links. The reference model in ``model/`` implements it
line for line, and the RTL and the testbench are written from it. All
arithmetic is on integers. ``>>`` is an arithmetic shift right, so it rounds
towards minus infinity, and ``//`` is floor division. Figures marked
*(assumed)* are properties of equipment outside the board that we rely on and
cannot check here.

Beamlets and groups
-------------------

There are 16 beamlets. Group A (the left detector front end) carries beamlets
0 to 7 on its data lanes 0 to 7, and group B carries beamlets 8 to 15 on its
data lanes 0 to 7. Each beamlet scans a sub-field of 256 pixels along x, and
the stage advances one line per line period along y.

Detector interface
------------------

Each group has eight data pairs, one frame pair and one forwarded clock pair,
all LVDS.

============================  ====================================================
Item                          Value
============================  ====================================================
Forwarded clock               160 MHz, DDR, edges centred in the bit *(assumed)*
Bit rate per pair             320 Mb/s
Gearing                       IDDRX2F, 4 bits per 80 MHz ``det`` cycle
Bit order                     most significant bit of each byte first
Pixel                         8 bits, one byte per pixel per data lane
Pixels per line               256, pixel 0 first
Line transfer time            2,048 bit times, 6.4 us at 320 Mb/s
Minimum line period           6.4 us, set by the inspector's common line trigger
Gap between lines             0 or more whole bytes, data and frame lanes 0x00
Clock tolerance               +-100 ppm on each front end *(assumed)*
Trigger margin                the trigger period is never shorter than 2,048 bit
                              times of either front end *(assumed)*
Group skew                    line starts of the two groups within 1 line
                              period of each other *(assumed)*
Pair skew within a group      within the DELAYF range after host calibration
                              *(assumed)*
============================  ====================================================

Byte ``n`` of a line on the frame lane is sent in the same bit times as pixel
``n`` on every data lane, so the frame lane alone sets the byte alignment of
the whole group. Once aligned, every byte boundary is 8 bit times after the
previous one, including across gaps.

Frame lane
~~~~~~~~~~

=========  ==========================================================
Bytes      Content
=========  ==========================================================
0 to 3     sync word 0xF6 0xF6 0x28 0x28
4 to 7     line index, unsigned 32 bits, big endian
8 to 11    stage position latched at line start, signed 32 bits
12 to 13   0x00 0x00 (reserved)
14 to 29   CRC of the previous line for beamlets 0 to 7 of the group,
           two bytes each, big endian, lane 0 first
30 to 31   header CRC over bytes 4 to 29, big endian
32 to 255  0x00
=========  ==========================================================

Both CRCs are CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR). The line CRC of a beamlet covers its 256 raw pixels
in order. The line index increases by exactly one from line to line and never
restarts during a run. It runs on through stripe boundaries, so a stripe is
simply a range of line indices.

A line's own CRCs arrive in the header of the next line, about 1 us after the
line ends. The front ends keep sending lines between stripes, so the last line
of a stripe is checked like any other.

Receiver rules
~~~~~~~~~~~~~~

========================  ===========================================================
Event                     Receiver action
========================  ===========================================================
Header CRC good, index    Line accepted. The previous line's CRC block is compared
is previous + 1           with the CRCs computed from the received pixels.
Header CRC bad once       The line and the previous line are marked failed for all
                          eight beamlets. The index is assumed to be previous + 1.
Header CRC bad twice in   Group down (sync loss).
a row
Header CRC good, index    Group down (sequence loss).
not previous + 1
Frame lane not 0x00 and   Group down (sync loss).
not a sync word between
lines
No ``det`` clock edge     Group down (clock loss), detected in ``core`` by the
for 64 ``core`` cycles    toggle monitor. The core holds the receiver in reset
                          until the edge clock restart resets the ``det`` domain.
========================  ===========================================================

A line is readable for beamlet ``b`` only when its pixels are all written to
the line buffer and the CRC of beamlet ``b`` from the next header matches. A
failed line, including one failed by a bad header, counts once in that
beamlet's line error count. Lines that are not received at all, while a group
is down, do not count. The CRC block in the first header after a lock is not
checked, because its line was not received.

Gain and offset
---------------

Each beamlet has a gain ``G`` (unsigned 16 bits, 16,384 means 1.0) and an
offset ``O`` (signed 10 bits, in half grey levels). A raw pixel ``p`` becomes
the 9-bit buffer pixel

.. code-block:: text

   q = clamp(((p * G + 4096) >> 13) + O, 0, 511)

so ``q`` counts half grey levels and 511 means 255.5. A pixel is saturated
when the unclamped value is above 511 or below 0, or when ``p`` is 255. With
``G = 16384`` and ``O = 0`` the buffer pixel is exactly ``2 * p``.

Line buffer
-----------

Each beamlet has 32 line slots of 256 buffer pixels. Line ``L`` goes to slot
``L mod 32``. Four adjacent pixels form one 36-bit word, pixel ``4w`` in bits
8 to 0 and pixel ``4w + 3`` in bits 35 to 27. The words of a beamlet are held
in four banks of 512 x 36 bits, one EBR each, selected by
``(slot mod 2, word mod 2)``. Inside a bank the address is
``(slot >> 1) * 32 + (word >> 1)``. Any two adjacent lines and two adjacent
words therefore come from four different banks.

Calibration and stripe parameters
---------------------------------

Map quantities use units of 2\ :sup:`-24` (coefficients and positions) or
2\ :sup:`-10` (knot displacements and beamlet origins), as listed.

======================  ===========  ==========================  ================================
Name                    Unit         Range                       Meaning
======================  ===========  ==========================  ================================
``A11 A12 A21 A22``     2^-24        signed, magnitude < 2^25    affine matrix, stripe to beam
``TX TY``               2^-24        signed, magnitude < 2^37    affine offset
``E[b]``                2^-10        signed 24 bits              x of beamlet ``b`` column 0
``D[b]``                2^-10        signed 16 bits              y of beamlet ``b`` line, in lines
``KX[i][j] KY[i][j]``   2^-10        signed 16 bits              knot displacement, row i, column j
``L0``                  line         unsigned 32 bits            first line of the stripe
``NL``                  lines        1 to 2^20                   lines in the stripe
``NR``                  rows         1 to 2^20                   design rows in the stripe
``SID``                 --           unsigned 16 bits            stripe identifier
``OX OY``               2^-24        signed, magnitude < 2^37    design origin in stripe coordinates
``PITCH``               2^-24        1 to 2^25 - 1               design pixel size in source pixels
``THETA``               2^-24 rad    magnitude <= 2^18           design grid rotation
``CBASE``               column       signed 24 bits              column origin of row 0
``PY``                  --           0 to 15                     knot row pitch is 2^PY rows
======================  ===========  ==========================  ================================

The knot grid has ``K`` rows and ``K`` columns, with ``K = 17`` in this release
and ``K = 21`` in the next. Knot column ``j`` sits at output position
``k = j * P`` with ``P = 3840 // (K - 1)`` (240 or 192), and knot row ``i`` at
stripe row ``r = i << PY``. ``OY`` and ``TY`` are in lines counted from line
``L0``.

Nominal values for an ideal instrument are ``A11 = A22 = PITCH = 2^24``, all
other coefficients 0, ``E[b] = 240 * b * 1024`` and ``D[b] = 0``, with
``OX = 8 * 2^24`` and ``CBASE = 0``. Outside the seams, design pixel
``(r, k)`` then takes twice raw pixel ``k + 8 - 240 b`` of line ``L0 + r`` of
beamlet ``b``, rounded back to 8 bits, for rows ``r <= NL - 2`` (the
bilinear support always includes line ``l + 1``, so a row that ends on the
stripe's last line is flagged).

Per-stripe setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   t2  = (THETA * THETA) >> 24
   t3  = (t2 * THETA) >> 24
   COS = 2^24 - (t2 >> 1)
   SIN = THETA - ((t3 * 2796203) >> 24)         # 2796203 = round(2^24 / 6)
   PC  = (PITCH * COS) >> 24
   PS  = (PITCH * SIN) >> 24
   CXC = (A11 * PC + A12 * PS) >> 24
   CXR = (A12 * PC - A11 * PS) >> 24
   CYC = (A21 * PC + A22 * PS) >> 24
   CYR = (A22 * PC - A21 * PS) >> 24
   CX0 = ((A11 * OX + A12 * OY) >> 24) + TX
   CY0 = ((A21 * OX + A22 * OY) >> 24) + TY

The rotation's sine and cosine are the first terms of their series. For
``|THETA| <= 2^-6`` rad the omitted terms are below 2\ :sup:`-28` for the
cosine and 2\ :sup:`-36` for the sine, and with the floors ``SIN`` and
``COS`` stay within 1.2 units of 2\ :sup:`-24` of the exact values. The
register accepts up to 2\ :sup:`-6` rad, but the +-12-line budget of a row
holds only up to about 6.2 mrad (3,840 x 6.25e-3 = 24 lines) with no other
displacement. Larger angles give rows clipped by the SPAN rule.

Per-row setup
~~~~~~~~~~~~~

For stripe row ``r`` (0 to ``NR - 1``):

.. code-block:: text

   C0 = CBASE + ((r * SIN + 2^23) >> 24)        # column origin of the row
   BX = CX0 + CXR * r + CXC * C0
   BY = CY0 + CYR * r + CYC * C0

   i = r >> PY ;  f = r - (i << PY)
   for each knot column j in 0 .. K-1:
       if i >= K - 1:
           DX[j] = KX[K-1][j] ;  DY[j] = KY[K-1][j]
       else:
           DX[j] = KX[i][j] + (((KX[i+1][j] - KX[i][j]) * f) >> PY)
           DY[j] = KY[i][j] + (((KY[i+1][j] - KY[i][j]) * f) >> PY)

The column origin moves the row sideways as a rotated design grid walks across
the stripe. Output position ``k`` of row ``r`` is design column ``C0 + k``.

Per-pixel map
~~~~~~~~~~~~~

For output position ``k`` (0 to 3839):

.. code-block:: text

   j = k // P ;  m = k - j * P
   w  = (m * R) >> 8                            # R = ceil(2^24 / P): 69906 or 87382
   dx = DX[j] + (((DX[j+1] - DX[j]) * w) >> 16)
   dy = DY[j] + (((DY[j+1] - DY[j]) * w) >> 16)
   X  = ((BX + CXC * k) >> 14) + dx             # 2^-10 source pixels
   Y  = ((BY + CYC * k) >> 14) + dy             # 2^-10 lines from L0

The knot weight ``w`` is 16 bits and comes from the product with the
reciprocal constant ``R``, never from a division. The hardware keeps ``j`` and
``m`` as counters, since ``P`` is a multiple of 4.

Beamlet selection and seam weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Selection depends only on ``k``. With ``xn = k + 8``, ``q = xn // 240`` and
``s = xn - 240 q``:

* if ``1 <= q <= 15`` and ``4 <= s < 12`` the pixel is a seam pixel of
  beamlets ``q - 1`` (left) and ``q`` (right), with right weight
  ``WR = 4 (s - 4) + 2`` out of 32;
* if ``1 <= q <= 15`` and ``s < 4`` the pixel uses beamlet ``q - 1`` alone;
* otherwise the pixel uses beamlet ``min(q, 15)`` alone.

The blend covers the middle 8 of the 16 overlapping pixels. The 4 pixels on
either side are kept as margin, because the bilinear support of the left
beamlet ends at column 255 and a seam that used the whole overlap would leave
it at the slightest horizontal error. Seams start at ``k = 240 q - 4``, a
multiple of 4, so every quad of four output pixels (``k = 4n`` to ``4n + 3``)
is either wholly in a seam or wholly in one beamlet. Columns 0 to 1919 use
beamlets 0 to 8 and columns 1920 to 3839 use beamlets 7 to 15.

Source coordinates and bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each beamlet ``b`` that the pixel uses:

.. code-block:: text

   U  = X - E[b] ;   V  = Y - D[b]
   u  = U >> 10  ;   fx = (U >> 3) & 127        # column and 7-bit fraction
   v  = V >> 10  ;   fy = (V >> 3) & 127        # line from L0 and fraction
   l  = L0 + v                                  # absolute source line

   p00 = Q[l][u]     p01 = Q[l][u+1]            # 9-bit buffer pixels
   p10 = Q[l+1][u]   p11 = Q[l+1][u+1]
   top = (p00 << 7) + (p01 - p00) * fx
   bot = (p10 << 7) + (p11 - p10) * fx
   val = ((top << 7) + (bot - top) * fy) >> 6   # 2^-9 grey levels

The pixel sum is then

.. code-block:: text

   single beamlet:   S = val << 5
   seam:             S = (valL << 5) + (valR - valL) * WR

and the output pixel is ``min(255, (S + 8192) >> 14)``, so ties round up.
Each product of the knot weights, the bilinear and the blend fits an
18 x 18 signed multiplier.

Flags
~~~~~

The bilinear support of a pixel in beamlet ``b`` is columns ``u`` and ``u + 1``
of lines ``l`` and ``l + 1``, whatever the fractions. The beamlet is *usable*
for the pixel only if all of the following hold:

1. ``0 <= u <= 254``.
2. Lines ``l`` and ``l + 1`` are inside the row's planned range (below).
3. Both lines are readable for beamlet ``b``: received with a good CRC, still
   in their slots, and not in the slot that the writer may be overwriting.
4. The beamlet's group is included in the row.
5. The quad's fetch window holds (below).

A pixel for which any beamlet it uses is not usable is output as 0. The row
header's sub-field mask gets bit ``b`` for each beamlet ``b`` that was not
usable for some pixel of that link's half row.

Fetch window
~~~~~~~~~~~~

The gather reads each beamlet's buffer for a whole quad at once. For a quad
and one beamlet it uses, take the pixels of the quad for which rule 1 holds.
Their lines ``l`` and ``l + 1`` must lie within three consecutive lines, and
their columns ``u`` and ``u + 1`` within three consecutive words. Otherwise
rule 5 fails for every pixel of the quad in that beamlet. If no pixel of the
quad passes rule 1, the window holds.

A port reads one block of two adjacent lines and two adjacent words a cycle,
whose four words always sit in four different banks. Take the lowest line
``l0`` and the lowest word ``w0`` of the quad's pixels that pass rule 1. Such
a pixel needs lines ``l0`` and ``l0 + 1`` if its line is ``l0``, and lines
``l0 + 1`` and ``l0 + 2`` if it is ``l0 + 1``. It needs words ``w0`` and
``w0 + 1`` while its column ``u`` is below ``4 w0 + 7``, and words ``w0 + 1``
and ``w0 + 2`` from there. The quad takes one cycle for each different block
that its pixels need, and a seam quad as many as the busier of its two
beamlets. A quad that fails the window reads nothing and takes one cycle.

A quad needs a second line block when a line boundary falls between two of
its pixels, which at full rotation happens for about 2 % of quads. It needs
a second word block only at an x step above 1, when its four pixels span
more than four columns. For example, at an x step of 1 + 1/160 a quad whose
first pixel sits at column ``4 w0 + 3.99`` has its last at ``4 w0 + 7.01``,
and that pixel needs words ``w0 + 1`` and ``w0 + 2``. Within the
specification's calibration limits a quad needs at most three lines and three
words, and at most three cycles, because only its last pixel can reach the
third word.

Row planner
~~~~~~~~~~~

Each row gets a range of source lines that contains every line that any pixel
of the row can use. Because ``BY + CYC * k`` is linear in ``k`` and ``dy`` lies
between the neighbouring knot values, the bounds below hold for every pixel:

.. code-block:: text

   ya0 = BY >> 14 ;  ya1 = (BY + CYC * 3839) >> 14
   YMIN = min(ya0, ya1) + min_j DY[j] - max_b D[b]
   YMAX = max(ya0, ya1) + max_j DY[j] - min_b D[b]
   FIRST = max(L0,          L0 + (YMIN >> 10))
   LAST  = min(L0 + NL - 1, L0 + (YMAX >> 10) + 1)
   if LAST - FIRST + 1 > 26:  LAST = FIRST + 25   (header flag SPAN)

A row with ``FIRST > LAST`` has no source lines and goes out invalid. Lines
outside ``[L0, L0 + NL - 1]`` are never used by the stripe, so the last rows
of a stripe do not wait for the next stripe and do not mix its lines in.

Row header and link framing
---------------------------

Each comparator link has six data pairs, a frame pair and a clock pair at
480 Mb/s. ODDRX2F sends 4 bits per 120 MHz ``link`` cycle on every pair, most
significant bit first, so a cycle carries one 24-bit word on the data pairs
and one 4-bit nibble on the frame pair. Data pair ``i`` carries word bits
``4i + 3`` to ``4i``. The clock pair carries the pattern 1010, a 240 MHz clock
whose edges line up with the bit boundaries.

A word holds three pixels, the first in bits 23 to 16. Link A carries output
positions 0 to 1919 and link B positions 1920 to 3839, in order.

A row packet is 653 words:

=========  =============  =================================================
Words      Frame nibble   Content
=========  =============  =================================================
0          0xC            header bytes 0 to 2
1 to 11    0x4            header bytes 3 to 35
12 to 651  0x4            1,920 pixels
652        0x6            payload CRC (2 bytes, big endian), then 0x00
=========  =============  =================================================

Between packets the frame nibble is 0x0 and the data are 0. There is at least
one idle word between packets. The packet takes 5.44 us of the 6.4 us line
period.

Header bytes (multi-byte fields big endian):

========  =============================================================
Bytes     Field
========  =============================================================
0         bit 0 link (0 = A, 1 = B), bits 7 to 1 header version (1)
1         flags: bit 0 INVALID, bit 1 GROUP_A_OUT, bit 2 GROUP_B_OUT,
          bit 3 SPAN, bit 4 STRIPE_END, bit 5 FLAGGED, bits 7 and 6 zero
2 to 3    stripe identifier ``SID``
4 to 7    row index ``r`` within the stripe
8 to 11   column origin ``C0``, signed
12 to 15  first source line ``FIRST``
16 to 19  last source line ``LAST``
20 to 23  stage position of line ``LAST``: from group A if it is included
          and the line is readable there for at least one beamlet, else
          from group B on the same terms, else 0 (also for a row without
          source lines). Readability is judged when the row starts,
          for an INVALID row too.
24 to 25  sub-field mask, bit ``b`` for beamlet ``b``, this link's pixels
26 to 31  zero
32 to 33  header CRC-16/CCITT-FALSE over bytes 0 to 31
34 to 35  zero
========  =============================================================

FLAGGED is set when the sub-field mask is not zero. GROUP_A_OUT and
GROUP_B_OUT mark a group left out of the row. STRIPE_END marks row
``NR - 1``. An INVALID row has all 1,920 pixels 0 and its sub-field mask
0xFFFF on both links. The payload CRC is CRC-16/CCITT-FALSE over the 1,920
pixel bytes.

Both links carry the rows of a stripe in order. A row that cannot be complete
within 64 us of the end of its last source line still leaves on time, as an
INVALID row, unless it waits only for one group's line, in which case that
group is left out of the row. A row that could not even leave as an INVALID
row in time, because the links are still busy with the rows ahead of it, is
skipped, and the comparator sees the gap in the row index. A row is sent on a link only if the link was out
of reset from the row's first quad to its header. Rows lost to a link reset,
including rows in production or waiting in the link's FIFO when the reset
came, are not sent, and the comparator sees the gap in the row index.
