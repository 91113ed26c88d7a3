Collision arithmetic
--------------------

Directions
~~~~~~~~~~

Direction 0 is the rest direction. Opposite directions are adjacent, so pair
``m`` (1 to 9) is directions ``2m-1`` and ``2m``.

===== ============ ===== ============ ===== ============
Index c            Index c            Index c
===== ============ ===== ============ ===== ============
0     (0, 0, 0)    7     (1, 1, 0)    13    (1, 0, -1)
1     (1, 0, 0)    8     (-1, -1, 0)  14    (-1, 0, 1)
2     (-1, 0, 0)   9     (1, -1, 0)   15    (0, 1, 1)
3     (0, 1, 0)    10    (-1, 1, 0)   16    (0, -1, -1)
4     (0, -1, 0)   11    (1, 0, 1)    17    (0, 1, -1)
5     (0, 0, 1)    12    (-1, 0, -1)  18    (0, -1, 1)
6     (0, 0, -1)
===== ============ ===== ============ ===== ============

Number formats
~~~~~~~~~~~~~~

A distribution is a signed 16-bit integer ``f_i`` with 14 fraction bits. It
holds the deviation of the population from ``w_i`` times the unit reference
density, with the usual weights 1/3, 1/18 and 1/36. Every quantity below is an
integer in units of 2^-14 (one LSB) unless a scale is stated. A coefficient is
an unsigned 16-bit integer with 15 fraction bits.

Rounding is to nearest, ties to even. ``RNE(x, n)`` for an integer ``x``
drops ``n`` bits: with ``q = floor(x / 2^n)`` and ``r = x - q 2^n``, the
result is ``q + 1`` when ``r > 2^(n-1)``, ``q + (q mod 2)`` when
``r = 2^(n-1)``, and ``q`` otherwise. ``SAT16(x)`` clamps ``x`` to -32768 to
32767.

Moment transform
~~~~~~~~~~~~~~~~

The 19 moments are ``m_k = sum_i M_ki f_i`` with the rows of the d'Humieres
D3Q19 transform, written as functions of the velocity ``c`` with
``c2 = cx^2 + cy^2 + cz^2``. ``N_k`` is the squared norm of row ``k``.

==== ========= ================================== ======
k    Name      Row                                N_k
==== ========= ================================== ======
0    rho       1                                  19
1    e         19 c2 - 30                         2394
2    eps       (21 c2^2 - 53 c2 + 24) / 2         252
3    jx        cx                                 10
4    qx        (5 c2 - 9) cx                      40
5    jy        cy                                 10
6    qy        (5 c2 - 9) cy                      40
7    jz        cz                                 10
8    qz        (5 c2 - 9) cz                      40
9    pxx3      3 cx^2 - c2                        36
10   pixx3     (3 c2 - 5)(3 cx^2 - c2)            72
11   pww       cy^2 - cz^2                        12
12   piww      (3 c2 - 5)(cy^2 - cz^2)            24
13   pxy       cx cy                              4
14   pyz       cy cz                              4
15   pxz       cx cz                              4
16   mx        (cy^2 - cz^2) cx                   8
17   my        (cz^2 - cx^2) cy                   8
18   mz        (cx^2 - cy^2) cz                   8
==== ========= ================================== ======

The rows are orthogonal, so the inverse is ``M^T diag(1/N_k)``. Rows 0, 1, 2
and 9 to 15 are even (equal for ``c`` and ``-c``) and the others are odd, so
the transform is computed from the nine pair sums ``f_(2m-1) + f_(2m)`` and
the nine pair differences ``f_(2m-1) - f_(2m)``. The transform is exact.
Because the reference population ``w_i`` has the moments of the rest
equilibrium, the moments of the stored deviations are the deviations of the
moments, and the all-zero state is an equilibrium.

Equilibrium
~~~~~~~~~~~

The model is incompressible with unit reference density, so the equilibrium
needs no divide. The six momentum products are

``P_ab = RNE(j_a j_b, 14)`` for ``ab`` in xx, yy, zz, xy, yz and xz,

and ``S = P_xx + P_yy + P_zz``. The equilibrium parameters are those that
match the single-relaxation-time model: ``eps_eq = 3 rho - 11/2 S``,
``q_eq = -2/3 j`` and ``pi_eq = -1/2 p_eq``. Three of these have no exact
fixed-point value, so the deviation of each such moment is formed exactly at
a scale ``a_k`` and its coefficient absorbs ``1 / a_k``.

======= ===== =========================================
Moment  a_k   Scaled deviation ``d_k = a_k (m_k - m_k,eq)``
======= ===== =========================================
e       1     ``e + 11 rho - 19 S``
eps     2     ``2 eps - 6 rho + 11 S``
qx      3     ``3 qx + 2 jx`` (qy and qz alike)
pxx3    1     ``pxx3 - (2 P_xx - P_yy - P_zz)``
pixx3   2     ``2 pixx3 + (2 P_xx - P_yy - P_zz)``
pww     1     ``pww - (P_yy - P_zz)``
piww    2     ``2 piww + (P_yy - P_zz)``
pxy     1     ``pxy - P_xy`` (pyz and pxz alike)
mx      1     ``mx`` (my and mz alike)
======= ===== =========================================

Relaxation
~~~~~~~~~~

The 15 non-conserved moments are relaxed, each by its own rate ``s_k`` in
(0, 2). With ``N'_k = a_k N_k`` and ``p_k = floor(log2 N'_k)``, coefficient
``k`` holds ``c_k = s_k 2^p_k / N'_k`` in 1.15 format. Since
``2^p_k <= N'_k``, every ``c_k`` stays below 2, and one LSB of ``c_k`` is at
most 2^-14 of ``s_k``.

==== ======= ===== ====== =====
Slot Moment  a_k   N'_k   p_k
==== ======= ===== ====== =====
0    e       1     2394   11
1    eps     2     504    8
2    qx      3     120    6
3    qy      3     120    6
4    qz      3     120    6
5    pxx3    1     36     5
6    pixx3   2     144    7
7    pww     1     12     3
8    piww    2     48     5
9    pxy     1     4      2
10   pyz     1     4      2
11   pxz     1     4      2
12   mx      1     8      3
13   my      1     8      3
14   mz      1     8      3
==== ======= ===== ====== =====

Slot ``k`` occupies ``coef[16k+15:16k]``. The relaxation product is rounded
once, at 14 fraction bits:

``r_k = RNE(c_k d_k, 15)``.

The division by ``2^p_k`` is exact. The products are not rounded again after
it, because at ordinary flow speeds the relaxed change of the energy moment is
well below one LSB before it is spread over 19 directions. For example, a
uniform flow with ``jx`` of 0.05 has ``d_e`` of 779 LSB; with ``s_e`` of 1.19
the relaxed change is 0.39 LSB, which a rounding here would lose, while the
rest direction's share (30 times as much) is 11.6 LSB.

Inverse transform and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change of each direction is accumulated exactly at 25 fraction bits (11
below the LSB):

``A_i = sum_k M_ki r_k 2^(11 - p_k)``

over the 15 relaxed moments. The conserved moments have no deviation, so they
add nothing. Directions 0, 1, 3 and 5 are derived from conservation of mass
and momentum, and the other 15 are rounded:

- ``D_i = RNE(A_i, 11)`` for i not in {0, 1, 3, 5};
- ``D_1 = D_2 - (D_7 - D_8 + D_9 - D_10 + D_11 - D_12 + D_13 - D_14)``;
- ``D_3 = D_4 - (D_7 - D_8 - D_9 + D_10 + D_15 - D_16 + D_17 - D_18)``;
- ``D_5 = D_6 - (D_11 - D_12 - D_13 + D_14 + D_15 - D_16 - D_17 + D_18)``;
- ``D_0 = -(D_1 + D_2 + ... + D_18)``.

The post-collision distribution is ``f*_i = SAT16(f_i - D_i)``. Without
saturation, density and momentum are conserved exactly, since the 19 changes
sum to zero and their first moments are zero by construction.

Note that a deviation is relaxed only while its change in one of the 15
rounded directions reaches half an LSB. Below that, the rounded changes are
zero, and so are the four derived ones. In the uniform flow of the relaxation
example, with every other rate 1.0, the magnitude of ``d_e`` falls from 779
LSB to at most 183 LSB within three timesteps and stays below that. The bound
depends on the other rates.

The coefficient for a rate ``s`` is encoded as ``RNE`` of
``s 2^(p_k + 15) / N'_k``, clamped to 0 to 65535. The reference model's
encoder is the definition.

Intermediate widths
~~~~~~~~~~~~~~~~~~~

The tables below bound every intermediate of the collision for any 16-bit
distributions and any 16-bit coefficients. They are produced by
``model/widths.py``. The width is that of the smallest two's-complement
integer that holds the range.

======================= ==== ============= ============
Value                   Bits Minimum       Maximum
======================= ==== ============= ============
Pair sums               17   -65536        65534
Pair differences        17   -65535        65535
Moment rho              21   -622592       622573
Moment e                24   -6291360      6291360
Moment eps              22   -1572840      1572840
Moment jx, jy, jz       20   -327675       327675
Moment qx, qy, qz, piww 20   -524280       524280
Moment pxx3             21   -786420       786420
Moment pixx3            21   -1048560      1048560
Moment pww              20   -393210       393210
Moment pxy, pyz, pxz    18   -131070       131070
Moment mx, my, mz       19   -262140       262140
``j_a j_a``             38   0             107370905625
``j_a j_b``             38   -107370905625 107370905625
``P_aa``                24   0             6553400
``P_ab``                24   -6553400      6553400
``S``                   26   0             19660200
======================= ==== ============= ============

The relaxation products ``c_k d_k`` are shown before rounding.

============= === ========== ========= ======= === ========== =========
Moment        d_k Minimum    Maximum   c_k d_k r_k Minimum    Maximum
============= === ========== ========= ======= === ========== =========
e             30  -381637477 8093468   46      31  -763263307 16186689
eps           29  -4915068   221177382 45      30  -9829986   442348014
qx, qy, qz    22  -1966050   1966050   38      23  -3932040   3932040
pxx3          25  -13893220  13893220  41      26  -27786016  27786016
pixx3         25  -15203920  15203920  41      26  -30407376  30407376
pww           24  -6946610   6946610   40      25  -13893008  13893008
piww          24  -7601960   7601960   40      25  -15203688  15203688
pxy, pyz, pxz 24  -6684470   6684470   40      25  -13368736  13368736
mx, my, mz    19  -262140    262140    35      20  -524272    524272
============= === ========== ========= ======= === ========== =========

The update ``f_i - D_i`` is shown before saturation.

========== === === ========= ======== =========
Directions A_i D_i Minimum   Maximum  f_i - D_i
========== === === ========= ======== =========
0          37  26  -697903   31915691 26
1          36  25  -9931242  7185767  25
2          36  25  -9931237  7185761  25
3, 5       36  25  -11274671 8529195  25
4, 6       36  25  -11274665 8529190  25
7 to 14    36  25  -9933636  8704891  25
15 to 18   36  25  -8827765  7599021  25
========== === === ========= ======== =========

A linear form of the distributions takes its exact range, because every
distribution varies on its own. Every other value takes the interval of its
operation applied to the intervals of its operands, and ``RNE`` is monotonic,
so no input can drive a value outside its range, and a value held at the
stated width never overflows. The ranges after the momentum products are
bounds rather than reached extremes, and the tile vectors come within two bits
of them. A derived change is bounded through its own ``A_i``, because the
exact accumulators obey the same conservation relations, widened by the
rounding errors of the changes that it sums (4.5 LSB for ``D_1``, ``D_3`` and
``D_5``, and 12 LSB for ``D_0``). Two's-complement addition is exact modulo
``2^w``, so a sum may be formed at the width of its result even where a
partial sum would need more.

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/lbm_model.py``) computes the collision of one
site with Python integers, step by step as this section gives it, and a whole
timestep of the top with pull streaming, periodic wrap and the sub-block order
of the interface document. It is the definition of bit-exactness, and the RTL
and every testbench are compared with it. A floating-point collision with the
same transform and equilibria checks it, together with exact conservation,
the all-zero fixed point and the coefficient encoder.

The test vectors are written by ``model/gen_vectors.py`` from a fixed seed.
The tile vectors are eight groups of 256 sites, each group with its own
coefficients: flow-like sites with typical rates, full-range and saturating
inputs, the largest operands, coefficients of 0, 1 and 65535, sites chosen
for rounding ties, and the uniform flow above. The top scenarios load a
sub-block, run a count of timesteps and give the expected unload. Running the
generator with ``--check`` rewrites the vectors into a scratch folder and
fails if any differs from the committed ones.
