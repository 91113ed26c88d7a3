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

The coefficient for a rate ``s`` is encoded as ``RNE`` of
``s 2^(p_k + 15) / N'_k``, clamped to 0 to 65535. The reference model's
encoder is the definition.
