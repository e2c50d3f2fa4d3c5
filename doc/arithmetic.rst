Arithmetic
==========

This document fixes every operation that ORCAS-DRE performs on data, with
its rounding and its order, so that the reference model in ``model/`` and the
RTL agree bit for bit at both values of ``LANES``.

Formats
-------

FP32 is the IEEE 754 binary32 format. BF16 is its upper 16 bits: a sign, an
8-bit exponent and a 7-bit fraction. A BF16 value is widened to FP32 by
appending 16 zero bits, which is exact. ``trunc(x)`` is the BF16 value made
of the upper 16 bits of the FP32 value ``x``.

Operations
----------

The slice has two arithmetic operations, ``add(x, y)`` and ``mul(x, y)`` on
FP32 values, and ``sub(x, y)`` is ``add(x, -y)``, with the sign of ``y``
inverted. Each follows IEEE 754 round to nearest even, with these changes.

* A subnormal input is read as a zero of the same sign.
* The exact result is first rounded to a 24-bit significand with an
  unbounded exponent. If its magnitude is then below 2^-126, the result is a
  zero of the result's sign. If it is 2^128 or more, the result is an
  infinity of the result's sign.
* Every NaN result is the canonical NaN 0x7FC00000, whatever the input NaNs
  were. ``Inf - Inf`` and ``0 * Inf`` give the canonical NaN.
* Zeros: ``(+0) + (-0)`` and ``x + (-x)`` for a finite ``x`` give +0,
  ``(-0) + (-0)`` gives -0. A product of zero and a finite value is a zero
  whose sign is the exclusive OR of the signs.

No operation ever returns a subnormal. Stored state words are never changed
except by the update below, so a subnormal word that is loaded stays in the
state until an update writes that element.

All products of two BF16 values (in the update lanes, the reductions and the
norms) are ``mul`` of the widened values. Their 16-bit significand product
is exact, so only the exponent range can change them.

Token distributor
-----------------

For each token record the distributor forms three sums. Each counts the
beats of its kind from 0 in the order of arrival, and filled beats do not
change a sum.

* For key beat ``n`` with elements ``x[0..7]``, the beat sum is
  ``s = add(add(add(p0,p1), add(p2,p3)), add(add(p4,p5), add(p6,p7)))``
  with ``pi = mul(x[i], x[i])``. The sum of squares ``Kss`` is kept in four
  accumulators, and beat ``n`` does ``acc[n mod 4] = add(acc[n mod 4], s)``.
  Each accumulator starts at +0. At the end,
  ``Kss = add(add(acc[0], acc[1]), add(acc[2], acc[3]))``.
* ``Qss`` is formed the same way from the query beats.
* The overlap ``KQ`` is formed the same way from the query beats, with
  ``pi = mul(klast[i], x[i])``, where ``klast`` is the key beat that was
  taken last before the query beat in the same record (all zeros if none).

The inverse norm ``rho = invsqrt(s)`` of a sum ``s`` is:

* +0 if ``s`` is a zero or +Inf;
* the canonical NaN if ``s`` is a NaN;
* otherwise the result of the following steps. ``y`` starts as the FP32
  value whose bit pattern is ``0x5F3759DF - (bits(s) >> 1)`` in 32-bit
  integer arithmetic. Then, three times:
  ``t = mul(mul(s, y), y)``, ``u = sub(1.5, mul(0.5, t))``, ``y = mul(y, u)``.
  The result is the last ``y``.

The distributor broadcasts ``beta`` (from the gate beat, or +0 if it was
filled), ``rho_k = invsqrt(Kss)``, ``rho_q = invsqrt(Qss)`` and
``gamma = mul(rho_q, KQ)``.

Pass of a token
---------------

A head's state ``S`` is 128 rows of 128 FP32 elements. With it the head keeps
a flag ``pending`` and, while ``pending`` is set, the previous token's
correction ``e_prev[0..127]`` (BF16) and key ``k_prev[0..127]`` (BF16). After
a core reset S is all +0 and ``pending`` is clear.

The pass of token ``t`` with key ``k``, query ``q`` and value ``v`` (BF16)
and scalars ``beta``, ``rho_k``, ``rho_q`` and ``gamma`` does, for each row
``r`` from 0 to 127, each word ``w`` from 0 to 31, and each element
``j = 4*w+i`` with ``i`` from 0 to 3:

1. Update. If ``pending`` is set,
   ``S[r][j] = add(S[r][j], mul(e_prev[r], k_prev[j]))``. Otherwise
   ``S[r][j]`` is left as it is, bit for bit.
2. Reductions, from the updated element:
   ``pa_i = mul(trunc(S[r][j]), k[j])`` and ``pb_i = mul(trunc(S[r][j]), q[j])``.
   The word sum is ``add(add(pa_0, pa_1), add(pa_2, pa_3))``, and it goes into
   accumulator ``w mod 4`` of four, which start each row at +0. At the end of
   the row, ``a[r] = add(add(acc[0], acc[1]), add(acc[2], acc[3]))``, and
   ``b[r]`` likewise from the ``pb`` products.
3. Error and output, at the end of the row:

   * ``d = sub(v[r], mul(rho_k, a[r]))``
   * ``e32 = mul(mul(beta, rho_k), d)``
   * ``e[r] = trunc(e32)`` in revision A. In revision B, ``e[r]`` is ``e32``
     rounded to BF16 by round to nearest even: ``trunc(e32)`` plus one in
     its last place when bit 15 of ``e32`` is set and bit 16 or any of bits
     14 to 0 is set. The canonical NaN and the infinities have bit 15 clear
     and are not changed.
   * ``o[r] = add(mul(rho_q, b[r]), mul(gamma, e[r]))``

After the pass, ``e_prev = e``, ``k_prev = k`` and ``pending`` is set.
The output record of the token is ``o[0..127]``.

Because ``e[r]`` is the value that the next pass adds to row ``r``, the
output is the delta rule's output after the token's own correction,
``S(t)·q̂(t)``, up to rounding.

Unload and load
---------------

An unload runs step 1 over every word, with the same rounding, and sends the
updated state. It then clears ``pending``. A load replaces every state word
with the loaded bits and clears ``pending``.

Partition data layout
---------------------

Partition ``p`` holds rows ``64*h`` to ``64*h+63`` of head ``p div 2``, with
``h = p mod 2``. Its local row ``r`` (0 to 63) has 32 words, word ``w``
holding columns ``4*w`` to ``4*w+3``. Local word ``32*r+w`` lives in bank
``w mod 8`` at address ``4*r + (w div 8)``, with element ``i`` in bits
``32*i+31 : 32*i``.

A pass walks local words 0 to 2047 in order. Each word is read, updated in
the lanes and written back exactly ``D = 7`` cycles after its read, at both
values of ``LANES``. The reads of ``k_prev``, ``k`` and ``q`` for a word issue
in the same cycle as its bank read.

Revision B
----------

Revision B changes one rounding and adds one flag. Everything else in this
document holds for both revisions.

Rounding of the error
~~~~~~~~~~~~~~~~~~~~~

Step 3 of the pass gives the rule for ``e[r]``. The increment is a 16-bit
integer add on the upper half of ``e32``, so a carry out of the fraction
raises the exponent, and one out of the largest finite value gives Inf.
These values show each case:

=============================== ================ =====================================
``e32``                         ``e[r]``         Rule
=============================== ================ =====================================
``0x3F808000``                  ``0x3F80``       tie with lsb 0 stays
``0x3F818000``                  ``0x3F82``       tie with lsb 1 rounds up
``0x3F808001``                  ``0x3F81``       above the tie rounds up
``0x3F817FFF``                  ``0x3F81``       below the tie stays
``0x3F7F8000``                  ``0x3F80``       the carry raises the exponent
``0x7F7F8000``, ``0x7F7FFFFF``  ``0x7F80``       rounds up to +Inf
``0x7F7F7FFF``                  ``0x7F7F``       stays the largest finite BF16
``0x7FC00000``, ``0xFF800000``  ``0x7FC0``,      NaN and Inf have bit 15 clear and
                                ``0xFF80``       are not changed
=============================== ================ =====================================

The sign takes no part, so a negative ``e32`` rounds by the same rule on its
magnitude. Because ``e32`` comes from ``mul``, it is never a subnormal and
every NaN is the canonical one. The rounded ``e[r]`` is used wherever
revision A uses ``trunc(e32)``: in the output ``o[r]`` of the same row and as
the correction of the next pass or unload.

Exception flag
~~~~~~~~~~~~~~

An FP32 element is special when its eight exponent bits (30 to 23) are all
ones, that is when it is an Inf or a NaN of any payload. The largest finite
value ``0x7F7FFFFF`` and every other value with an exponent bit clear are
not special. The exception flag of partition ``p`` is set when a token pass
or an unload writes back a word of that partition that holds a special
element, whether the lanes formed it or passed it through unchanged. A load
writes the state but does not write a word back, so a special element that a
load stores sets the flag only when the next pass or unload writes it back.
:doc:`interface` gives how the flag is read and cleared.

