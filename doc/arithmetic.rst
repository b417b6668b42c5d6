Arithmetic
==========

Every number in the datapath is a two's complement or unsigned integer with
a stated scale. A value written "s\ *N*" holds the real value times
2\ :sup:`N`. The reference model and the RTL compute exactly the integers
defined here, so every output pixel can be compared bit for bit.

The one multiplier operation of slice setup is written

``mul(a, b, s) = (a * b) >>> s``

where ``a`` and ``b`` are 32-bit signed, the product is the exact 64-bit
signed product, ``>>>`` is an arithmetic shift (rounding toward minus
infinity), and the result is then cut to the width stated for the field
(two's complement wrap). Sums are also cut to that width.

Inputs
------

.. list-table::
   :header-rows: 1

   * - value
     - source
     - format
   * - ``R[i][j]``
     - pose words 0 to 8, row major
     - signed 32, s30
   * - ``t[i]``
     - pose words 9 to 11
     - signed 32, s24 (metres)
   * - ``fx``, ``fy``, ``cx``, ``cy``
     - ring
     - signed 32, s16 (pixels)
   * - ``inv_fx``, ``inv_fy``
     - ring, written by the host as 1/fx and 1/fy
     - signed 32, s38
   * - ``n[j]`` (``plane_x``, ``plane_y``, ``plane_z``)
     - ring, plane normal divided by plane depth
     - signed 32, s24 (1/m)

The host computes ``inv_fx`` and ``inv_fy``, so slice setup needs no divider.
They fit 32 bits for focal lengths of 256 pixels and more, which is the
supported range.

Homography
----------

The slice homography is H = K (R - t n\ :sup:`T`) K\ :sup:`-1`, evaluated as
35 multiplier operations in this order of dependence (the order of
independent operations is free):

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - width, scale
   * - 1
     - ``M[i][j] = (R[i][j] >>> 2) - mul(t[i], n[j], 20)`` for i, j in 0..2
     - 32, s28
   * - 2
     - ``UCX = mul(cx, inv_fx, 28)``, ``UCY = mul(cy, inv_fy, 28)``
     - 32, s26
   * - 3
     - ``A[i] = M[i][2] - mul(M[i][0], UCX, 26) - mul(M[i][1], UCY, 26)``
     - 32, s28
   * - 4
     - ``B0[j] = mul(fx, M[0][j], 28) + mul(cx, M[2][j], 28)``,
       ``B1[j] = mul(fy, M[1][j], 28) + mul(cy, M[2][j], 28)`` for j in 0..1
     - 32, s16
   * - 5
     - ``H00 = mul(B0[0], inv_fx, 22)``, ``H01 = mul(B0[1], inv_fy, 22)``,
       ``H10 = mul(B1[0], inv_fx, 22)``, ``H11 = mul(B1[1], inv_fy, 22)``
     - 40, s32
   * - 6
     - ``H02 = mul(fx, A[0], 28) + mul(cx, A[2], 28)``,
       ``H12 = mul(fy, A[1], 28) + mul(cy, A[2], 28)``
     - 40, s16
   * - 7
     - ``H20 = mul(M[2][0], inv_fx, 16)``, ``H21 = mul(M[2][1], inv_fy, 16)``
     - 48, s50
   * - 7
     - ``H22 = A[2]``
     - 32, s28

The identity homography used before the first pose after a core reset is
H00 = H11 = 2\ :sup:`32`, H22 = 2\ :sup:`28` and every other entry zero.

Numerators
----------

For display column ``u`` (0 to 2,047) and display row ``v``:

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - width, scale
   * - ``X``
     - ``H00*u + H01*v + (H02 << 16)``
     - 56, s32
   * - ``Y``
     - ``H10*u + H11*v + (H12 << 16)``
     - 56, s32
   * - ``W``
     - ``H20*u + H21*v + (H22 << 22)``
     - 64, s50

These are exact integers, so a generator that steps them by H00, H10 and
H20 per pixel gives the same values as the products.

Projective divide
-----------------

For each pixel, in this order:

1. The sample is *far* if ``W <= 0``.
2. ``k`` is the bit index of the most significant one of ``W``. The sample is
   far if ``k < 20``.
3. ``m = W >> (k - 23)`` for ``k >= 23``, otherwise ``m = W << (23 - k)``.
   ``m`` has 24 bits and ``m[23]`` is one.
4. ``r0 = T[m[22:17]]`` with
   ``T[i] = floor(2^46 / (2^23 + i * 2^17 + 2^16))`` for i in 0..63.
5. ``e0 = (2^47 - m * r0) >> 22`` and ``r1 = (r0 * e0) >> 24``.
6. ``e1 = (2^47 - m * r1) >> 22`` and ``r2 = (r1 * e1) >> 24``.
7. ``Xs = X >>> 16`` and ``Ys = Y >>> 16``. The sample is far if either does
   not fit 32-bit signed.
8. ``x8 = (Xs * r2 + 2^(k-20)) >>> (k - 19)``, and ``y8`` alike from ``Ys``.
9. The sample is far if ``x8`` or ``y8`` lies outside
   [-2\ :sup:`20`, 2\ :sup:`20`).

``x8`` and ``y8`` are the source position in camera pixels with eight
fractional bits (21-bit signed). All shifts in steps 5 and 6 are of
unsigned values. The reciprocal ``r2`` is within about 2\ :sup:`-22` of
2\ :sup:`46`/m, and step 8 rounds to the nearest 1/256 pixel, so the
identity homography gives ``x8 = 256 u`` and ``y8 = 256 v`` exactly.

Sample position and range
-------------------------

``x0 = x8 >>> 8`` and ``y0 = y8 >>> 8`` are the integer parts, and
``wx = x8[7:0]`` and ``wy = y8[7:0]`` the weights. The neighbours are
``x1 = min(x0 + 1, 2047)`` and ``y1 = min(y0 + 1, cam_rows - 1)``.

A sample is a *miss* if it is far, if ``x8 < 0`` or ``y8 < 0``, if
``x0 > 2047`` or ``y0 > cam_rows - 1``, or if camera row ``y0`` or ``y1``
of the bound camera frame is not served. A miss gives the border colour
and increments the miss counter.

Column clamp from release 1.1
-----------------------------

Release 1.1 is the frozen design with one functional change, made as an
engineering change on its routed layout. Up to release 1.0 a sample left or
right of the camera image is a miss, which draws a border stripe at the side
of the display during a head turn. From release 1.1 such a sample repeats the
image's edge column. For a sample that is not far, the column is clamped
before it is split:

.. code-block:: text

   x8c = min(max(x8, 0), 2047 * 256)
   x0 = x8c >>> 8,  wx = x8c[7:0],  x1 = min(x0 + 1, 2047)

``y0``, ``wy`` and ``y1`` are unchanged. A sample is then a miss if it is
far, if ``y8 < 0``, if ``y0 > cam_rows - 1``, or if camera row ``y0`` or
``y1`` of the bound camera frame is not served. A sample left of the image
therefore takes column 0 with ``wx`` = 0, and one right of it column 2,047
with ``wx`` = 0. Samples above or below the image, far samples and samples
on rows that are not served still give the border colour and count as
misses. The gather, the filter, the counters and the ports are unchanged.

Bilinear filter
---------------

For each 12-bit channel, with ``p00`` at (x0, y0), ``p01`` at (x1, y0),
``p10`` at (x0, y1) and ``p11`` at (x1, y1):

.. code-block:: text

   top = p00 * (256 - wx) + p01 * wx
   bot = p10 * (256 - wx) + p11 * wx
   out = (top * (256 - wy) + bot * wy + 2^15) >> 16

``out`` always fits 12 bits.
