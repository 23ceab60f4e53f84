atan2 and normalized quotient
=============================

``etrk_atan2`` gives the angle of a complex value I + jQ with signed 24-bit
parts, in 16 bits for a full circle (65536 to the circle, so one octant is
8192). The peak search uses it for the preamble phase and the extension
correlator for the residual phase slope. Its integer definition is
``atan2`` in ``model/etrk_atan2.py``, and the RTL computes exactly that value
for every input. ``etrk_divider`` computes the normalized quotient ``nq`` of
the specification's Notation, defined by ``nq`` in the same model file.

The approximation follows "Black-box approximation of bivariate functions for
FPGAs" (D. B. Thomas, Imperial College London): the domain is cut by a binary
split tree of fixed depth (section "Segmentation by binary split"), each leaf
holds a quadratic patch fitted by least squares on the integer points it
covers (section "Fitting polynomials"), and the patch is evaluated in the 2D
Horner form on offsets from the patch centre, which keeps the multipliers
narrow (sections "2D Horner form" and "Advantages of Horner form"). Only the
six terms of total degree two or less are kept, as in the section
"Depopulated polynomials".

Reduction
---------

With a = ``|I|`` and b = ``|Q|`` (24-bit unsigned, so -2^23 gives 2^23), the octant
is reduced to u = max(a, b) and v = min(a, b), with ``swap`` set when b > a.
When u is 0 the angle is 0.

Normalization then brings u into [2048, 4095]. With L the bit length of u,
both parts are shifted by the same amount:

- for L < 12 both are shifted left by 12 - L, which is exact;
- for L = 12 they are unchanged;
- for L > 12 both are shifted right by L - 12, and the dropped bits are
  discarded (floor).

Because v <= u, v stays in [0, u] after the shift. The RTL takes bits [23:12]
of u and v shifted left by the number of leading zeros of u within 24 bits,
which gives the same result in both directions.

The octant angle t (0 to 8192) of the normalized pair is then restored to the
circle:

.. list-table::
   :header-rows: 1

   * - swap
     - I < 0
     - Q < 0
     - angle
   * - 0
     - 0
     - 0
     - t
   * - 0
     - 1
     - 0
     - 32768 - t
   * - 0
     - 1
     - 1
     - 32768 + t
   * - 0
     - 0
     - 1
     - 65536 - t
   * - 1
     - 0
     - 0
     - 16384 - t
   * - 1
     - 1
     - 0
     - 16384 + t
   * - 1
     - 1
     - 1
     - 49152 - t
   * - 1
     - 0
     - 1
     - 49152 + t

All angles are taken modulo 65536. The RTL forms this as one addition of a
quadrant base, the octant angle or its complement, and a carry in.

Split tree and patches
----------------------

The normalized domain (u from 2048 to 4095, v from 0 to u) holds 6,292,480
points. The tree has depth 7. At each level the path so far selects a node
that compares u or v with a constant threshold (``value >= threshold`` takes
the upper branch). A leaf reached above the last level takes the lower branch
at every level below it, so every patch has exactly one 7-bit code. The
generator splits each box at the middle of the part of it that lies in the
domain (rounded down to a multiple of 16), in u or in v, and chooses the
splits that need the fewest patches for a least-squares fit error of at most
1.2 LSB. No patch is wider than 512 in u or v, so the offsets from its centre
fit in 9 signed bits.

Each patch holds its centre (u_c, v_c) and six coefficients:

.. list-table::
   :header-rows: 1

   * - Field
     - Width (signed)
     - Unit
   * - c00
     - 18
     - 2^-3 LSB, with the rounding half added
   * - c10, c01
     - 14, 15
     - 2^-11 LSB per step of u or v
   * - c20, c11, c02
     - 8, 10, 8
     - 2^-17 LSB per square step

The table holds 61 patches. It lives in ``model/etrk_atan2_table.py`` and in
``rtl/etrk_atan2_table.sv``, both written by ``scripts/gen_atan2.py`` and never
edited by hand.

Integer evaluation
------------------

With du = u - u_c and dv = v - v_c (9-bit signed) and ``asr`` the floor shift
of the specification's Notation:

- ``quadratic_u = c20 du + c11 dv`` (18 bits) and ``quadratic_v = c02 dv``
  (16 bits);
- ``slope_u = c10 + asr(quadratic_u, 6)`` (14 bits) and
  ``slope_v = c01 + asr(quadratic_v, 6)`` (15 bits);
- ``linear = du slope_u + dv slope_v`` (23 bits);
- ``total = c00 + asr(linear, 8)`` (18 bits);
- ``t = min(max(asr(total, 3), 0), 8192)``.

The generator confirms that every intermediate fits its width at every point
of the domain, so the RTL's fixed widths never wrap. The multipliers are
8 x 9, 10 x 9, 8 x 9, 9 x 14 and 9 x 15 bits.

Accuracy
--------

``python3 scripts/gen_atan2.py --check`` re-verifies the committed table
against the exact angle, 65536 / (2 pi) x atan(v / u), at every point of the
normalized domain and prints:

.. code-block:: text

   patches 61, depth 7, points checked 6292480
   largest error 2 LSB against the rounded angle (bound 2), largest distance 1.839 LSB from the exact angle
   points by error: 0 LSB: 4913040, 1 LSB: 1378679, 2 LSB: 761

It fails when the largest error exceeds 2 LSB, when an intermediate exceeds
its width, when the SystemVerilog table differs from the Python table, or when
``model/etrk_atan2.py`` disagrees with the generator's own evaluation on
20,000 points. Without ``--check`` the script refits the table from scratch,
prints the same lines and writes both table files. It gives the same files on
every run.

Inputs of 12 bits or less are normalized exactly, so their angle is within
1.84 LSB of the exact angle. For larger inputs the floor in the normalizing
shift moves the angle by less than 65536 / (2 pi 2048), about 5.1 LSB, so the
angle is within about 7 LSB of the exact angle of the unnormalized input
(5.46 LSB was the worst of 300,000 random full-scale inputs).

Units
-----

``etrk_atan2`` takes ``in_i`` and ``in_q`` in the cycle of its ``start``
pulse and gives ``done`` with ``angle`` 10 cycles later. It is pipelined, so
a new ``start`` can come in every cycle. ``angle`` holds until the next
``done`` and is 0 after reset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - magnitudes of I and Q
   * - 2
     - compare and swap into u and v
   * - 3
     - normalization shift
   * - 4
     - split tree, seven levels
   * - 5
     - centre and quadratic coefficients, offsets du and dv
   * - 6
     - quadratic products
   * - 7
     - linear coefficients, slopes
   * - 8
     - linear products
   * - 9
     - constant term, octant angle and clamp
   * - 10
     - octant restore

``etrk_divider`` is a restoring divider. It takes its operands in the cycle of
``start``, then forms ``|num|`` and the shift s, shifts both operands, tests the
limit 2n >= d (which gives 128), and finds the remaining seven quotient bits
one per cycle. ``done`` comes 11 cycles after ``start`` with the signed 9-bit
quotient, which holds until the next ``done``. A ``start`` while it works
restarts it with the new operands.

``norm24`` in the model gives the extension correlator's normalization of the
cross product before its atan2: both parts are shifted right (floor) by the
fewest bits that fit both in signed 24 bits.

Verification
------------

The unit testbenches ``tests/unit/atan2_tb.sv`` and ``tests/unit/divider_tb.sv``
read vectors that ``tests/unit/gen_unit_vectors.py`` writes from the model:
200,000 atan2 inputs (zero, the extremes -2^23 and 2^23 - 1, the eight images
of octant edges and diagonals at every scale, the normalized domain's edges
u = 2048, u = 4095, v = 0 and v = u, both sides of every split threshold,
every normalization boundary, and random points) and 100,000 divider inputs
(zero and extreme operands, both sides of the limit 2n = d at every
denominator length, and random operands). Each bench compares every result
and its latency with the model's value. The atan2 bench starts a new input
on most cycles, so it also checks that results leave in order.
