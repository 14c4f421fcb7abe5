Fixed-point arithmetic
======================

Each lane forms the sky voltage of a pixel as the sum over the 256 antennas of ``g·v·Z``, in
which ``g`` is the antenna's calibration gain, ``v`` its 4-bit voltage and ``Z`` its phasor for
that pixel. Phasors are never stored per pixel. The seed phasor of a segment comes from a 16-bit
recursion over segment starts, and inside the processor array each processor hands its weighted
phasor to the next one, rotated by a 10-bit step. This is the locally recursive matrix-vector
form of "Towards real time implementation of reconstructive signal processing algorithms using
systolic arrays coprocessors" (Section 2), in which the variable that would be broadcast to
every processing element is passed through each neighbor instead. In our array that variable is
the antenna's weighted phasor, so no wide operand is broadcast along the array.

The Python model (``model/imager.py``) is the executable form of this section. The RTL must
match it bit for bit.

Formats
-------

All values are two's complement. A complex value has I and Q parts of the same format.

==================================  ========  =============  ==================================
signal                              bits      LSB            source
==================================  ========  =============  ==================================
``v``                               4         1              link beat
``g``                               12        2^-11          gain/seed table
``S0``, ``S16``, ``K``, ``KW``      16        2^-14          tables (1.0 = 16384)
``C``, ``W``                        10        2^-8           gain/seed table (1.0 = 256)
``Z``                               16        2^-14          running phasor register file
``w``                               17        2^-11          ``g × v``
``x``                               16        2^-10          ``w × Z``
``y_k``                             16        2^-10          weighted phasor in processor k
``acc``                             24        2^-10          pixel sky voltage
power sum                           48        2^-20          ``accI² + accQ²``
pixel                               32        2^(shift-20)   image word, unsigned
==================================  ========  =============  ==================================

The pixel unit is the power of one voltage step at unit gain, scaled by ``2^shift``.

Operations
----------

We write ``rnd(x, s) = (x + 2^(s-1)) >> s`` with an arithmetic shift, so a half rounds toward
plus infinity for either sign, and ``wrapN`` for the two's complement wrap to N bits. A complex
product ``(a, b) × (c, d) = (ac - bd, ad + bc)`` is formed exactly, then each part is rounded
once and wrapped.

- Front end: ``w = g × v``, exact in 17 bits, and ``x = wrap16(rnd(w × Z, 15))``.
- Array: ``y_0 = x`` and ``y_(k+1) = wrap16(rnd(y_k × M, 8))``. ``M`` is ``W`` when pixel
  ``sP + k + 1`` starts a row (a multiple of 32) and ``C`` otherwise. At P = 4 no segment
  crosses a row, so ``M`` is always ``C``.
- Accumulation: ``acc_k = wrap24(sum of y_k over the 256 antennas)``, I and Q separately.
- Power: ``min((accI² + accQ²) >> shift, 2^32 - 1)``. The shift floors.
- Pixel: the first snapshot of an image writes the power, and every later one writes
  ``min(pixel + power, 2^32 - 1)``. Either saturation, a value above ``2^32 - 1``, sets the
  image's saturation flag.
- Valid mask: only slots with ``sP + k < 1024`` are written.

Phasor recursion
----------------

Segment s starts at pixel ``n_s = sP``. The phasor used for it is ``S0`` at s = 0, ``S16`` at
``s16 = ceil(512/P)``, and the register file's ``Zreg(s)`` otherwise. After every segment the
register file is written with ``Zreg(s+1) = wrap16(rnd(Zuse(s) × Step, 14))``, in which ``Step``
is ``KW`` when ``floor((n_s + P)/32)`` differs from ``floor(n_s/32)`` and ``K`` otherwise. The
write happens at every segment, also where the next value is replaced by a reload.

The tables hold the exact values for an antenna at ``(u, v)`` in wavelengths, whose phasor at
pixel (row r, column c) is ``exp(-j2π(u·l_c + v·m_r))``:

=========  ===========================================
table      value
=========  ===========================================
``C``      ``exp(-j2π·u·Δl)``, one column
``R``      ``exp(-j2π·v·Δm)``, one row (not stored)
``W``      ``C^-31 · R``
``K``      ``C^P``
``KW``     ``C^(P-32) · R``
``S0``     phasor of pixel 0
``S16``    phasor of pixel ``P·s16``
=========  ===========================================

Every value is computed in floating point and rounded to its format. ``K`` and ``KW`` are powers
of the exact ``C``, not of the rounded one, so the 10-bit rounding of ``C`` does not build up
along the recursion. ``S16``, ``K`` and ``KW`` depend on P, so every P has its own tables.

===  ========  =====  ===============  ===================  ===================
P    segments  s16    ``S16`` pixel    longest recursion    slots past 1023
===  ========  =====  ===============  ===================  ===================
3    342       171    513              170 steps            2 (1024, 1025)
4    256       128    512              127 steps            none
5    205       103    515              102 steps            1 (1024)
6    171       86     516              85 steps             2 (1024, 1025)
===  ========  =====  ===============  ===================  ===================

Table words
-----------

==============  ==========  ==========================
word            bits        field
==============  ==========  ==========================
gain/seed       11:0        ``gI``
gain/seed       23:12       ``gQ``
gain/seed       39:24       ``S0I``
gain/seed       55:40       ``S0Q``
gain/seed       71:56       ``S16I``
gain/seed       87:72       ``S16Q``
gain/seed       97:88       ``CI``
gain/seed       107:98      ``CQ``
gain/seed       117:108     ``WI``
gain/seed       127:118     ``WQ``
step            15:0        ``KI``
step            31:16       ``KQ``
step            47:32       ``KWI``
step            63:48       ``KWQ``
phasor word j   15:0        ``ZI`` of antenna 2j
phasor word j   31:16       ``ZQ`` of antenna 2j
phasor word j   47:32       ``ZI`` of antenna 2j+1
phasor word j   63:48       ``ZQ`` of antenna 2j+1
==============  ==========  ==========================

Overflow
--------

The bounds below use the magnitudes of our tables: ``|g|`` at most 0.978, ``|C|`` and ``|W|``
within 1 ± 0.0028 after rounding, ``|K|`` and ``|KW|`` within 1 ± 0.00005.

- ``w``: ``|gI·vI - gQ·vQ|`` is at most 2048·8 + 2047·8 = 32,760, and ``gI·vQ + gQ·vI`` lies
  between -32,752 and +32,768. The top value is reached only by ``g = -1 - j`` (both parts
  -2048) with ``v = -8 - 8j``, so that single input is the one case in which ``w`` needs a 17th
  bit. We keep ``w`` exact in 17 bits, so it never overflows.
- ``x``: since ``|v|`` is at most 8√2, ``|x|`` is at most ``11,585·|g|·|Z|`` LSB. It overflows
  only when ``|g|·|Z|`` exceeds 2.83. Our tables allow about 11,400 of 32,767, and 8,960 was
  measured. Only a table far outside the physical range (a gain near √2, or a phasor far off
  the unit circle) can overflow ``x``.
- ``y``: each step scales the magnitude by ``|C|`` or ``|W|``, so five steps add at most 1.4%.
  ``y`` overflows only where ``x`` nearly does.
- ``acc``: a sum of 256 values of 16 bits lies in ``[-2^23, 2^23 - 256]``, so 24 bits never
  overflow, whatever the tables hold. The largest part measured over 64 snapshots is 698,566,
  a twelfth of full scale.
- ``Z``: each step adds one rounding and the rounding error of ``K`` or ``KW``, at most 2^-15
  per part each, so after n steps ``|Z - exact| <= (2n + 1)·√2·2^-15``. That is 0.015 at 170
  steps, and ``|Z|`` stays far below the format limit of 2.
- Power: the sum of squares reaches 2^47, so it needs 48 bits before the shift. Saturation is
  applied after the shift.

Decisions
---------

The arithmetic rules leave four points open, and we settle them as follows.

- ``w`` is held exact in 17 bits, so the one input above gives +32,768 and not a wrapped
  value. The seed multiplier takes the 17-bit ``w``.
- I and Q of a complex product are each rounded once, from the exact sums of products. No
  partial product is rounded.
- The power shift is a floor shift of the 48-bit sum, and the 32-bit saturation follows it.
- Only written slots can set the saturation flag. A slot past pixel 1023 is never written and
  its power never counts.

Error budget
------------

The error budget compares the fixed-point image with a floating-point DFT of the same 4-bit
voltages. The DFT uses the exact gains and the exact pixel phasors, so the comparison covers
table rounding, the phasor recursion and every rounding in the lane. The ideal pixel is
``|1024 · sum of g·v·exp(-j2π(u·l_c + v·m_r))|² / 2^shift`` in the pixel unit above.

The station in ``model/station.py`` is a realistic one for this chip:

- 256 antennas at random positions in a disc of 38 m, at least 1.2 m apart.
- A channel at 110 MHz, so ``u`` and ``v`` span about ±6.8 wavelengths.
- A 32 × 32 grid of direction cosines from -1 to 15/16 in steps of 1/16, which covers the
  visible sky. One table set serves all eight fine channels, which lie close in frequency.
- Antenna gain errors of 4% rms in amplitude (clipped to ±8%) and 0.2 rad rms in phase. The
  calibration gain is ``0.9`` divided by the antenna gain, which keeps it inside the 12-bit
  range.
- A sky of four point sources at 30%, 10%, 6% and 4% of the receiver noise power per antenna,
  each with a random complex amplitude per snapshot, plus receiver noise. The voltages are
  scaled to 2.5 steps rms per part and rounded to 4 bits.

The figures below come from ``python3 model/error_budget.py`` over 64 snapshots, each taken as
an image of one snapshot at shift 9. The sky voltage error is ``|acc - ideal|`` in LSB of
``acc``. The pixel error is divided by the peak ideal pixel of its snapshot. The phasor error
is the distance of the applied phasor from the exact one, for the seed (processor 0) and for
every pixel, leaving out the rounding of ``x`` and ``y``.

===  =======  =======  ==========  =======  =======  ========  ========  ========  ========
P    voltage  voltage  voltage     first    last     pixel     pixel     seed      pixel
     max      rms      relative    rms      rms      max       rms       phasor    phasor
===  =======  =======  ==========  =======  =======  ========  ========  ========  ========
3    723      153.1    2.97e-3     115.0    194.7    2.63e-3   1.61e-4   6.88e-3   9.82e-3
4    848      173.2    3.36e-3     83.5     258.4    3.25e-3   1.78e-4   4.94e-3   1.02e-2
5    1042     206.9    4.02e-3     68.5     328.4    5.02e-3   2.17e-4   4.05e-3   1.32e-2
6    1184     248.3    4.82e-3     55.3     402.3    4.67e-3   2.58e-4   3.33e-3   1.49e-2
===  =======  =======  ==========  =======  =======  ========  ========  ========  ========

The voltage columns are in LSB of ``acc``, and the relative one is the rms error over the rms
sky voltage. First and last are the rms sky voltage error of processors 0 and P-1.
At the built value P = 4 the worst pixel is within 0.33% of the image peak, and the rms pixel
error is 0.018% of it. Two sources share the error:

- The seed recursion, seen at k = 0. It grows with the number of steps, so it is largest at
  P = 3.
- The 10-bit steps ``C`` and ``W``, which add up to 2.8·10^-3 of phasor error per processor.
  They dominate from the second processor on, so the error grows with P.

The rounding of ``x`` and ``y`` (half an LSB of 2^-10 on values of several thousand LSB) and the
12-bit gains add little beside these.

Power shift
-----------

The bench data use shift 9 (``python3 model/generate_cases.py`` prints it). It is the smallest
shift that keeps the largest pixel of the workload, over every integration of every lane, at
least a factor of 2 below full scale:

=====  ========================  ==================
shift  largest workload pixel    margin
=====  ========================  ==================
8      2,514,104,520             ×1.71
9      1,257,052,259             ×3.42 (1.77 bits)
=====  ========================  ==================

The largest pixel is in a three-snapshot integration. The margins at P = 3, 5 and 6 agree with
P = 4 to three digits. A longer integration needs one more bit of shift for every doubling of
its length.

Self-test
---------

``python3 model/test_model.py`` checks the rounding and wrap rules and the single ``w``
overflow, the seed recursion against exact phasors and the bound above for P = 3 to 6, the array
against a scalar pixel-by-pixel evaluation at P = 3 and 5 (including row starts inside a segment
and pixels 0, 1 and 1020 to 1023), the valid mask in a two-snapshot image at P = 3, both
saturations and the flag, the credit and framing rules and the integration numbering.
