Shipped code
============

The shipped code carries 1,452 payload bits in every frame of 1,024
amplitudes and makes low amplitudes more likely than high ones. It uses
the three layers of the hierarchical code in the interface reference:
blocks of four amplitudes, middle sequences of 16 block types, and one
top sequence of 16 middle types. The reference model
(``model/palatka_model.py``) builds its three tables, and
``model/gen_cases.py`` writes them as images together with the test
cases. Every figure on this page is computed by the model.

Every table entry that is not listed as valid below is 0, so its
``valid`` bit is 0.

Amplitude labels
----------------

The two-bit field of an amplitude on ``fec_data`` holds label bit 1 in
its bit 0 and label bit 2 in its bit 1, the order in which the LLRs of
a dimension leave the demapper.

.. list-table::
   :header-rows: 1

   * - field value
     - 0
     - 1
     - 2
     - 3
   * - amplitude
     - 1
     - 7
     - 3
     - 5

A block address is therefore read two bits at a time from bit 0. For
example, address 0x24 is the block (1, 7, 3, 1) in amplitude order.

Bottom layer
------------

We sort all 256 block addresses by the energy of the block (the sum of
its four squared amplitudes) and then by address. The first 64 are the
code's blocks. The block at position ``p`` in this order has type ``p /
16`` and rank ``p mod 16``, with width 4. The cut falls inside energy
60, so the address decides which blocks of that energy are in the code.

.. list-table::
   :header-rows: 1

   * - type
     - energies
     - amplitudes 1, 3, 5, 7 over its 16 blocks
   * - 0
     - 4 to 28
     - 39, 22, 3, 0
   * - 1
     - 28 to 36
     - 29, 22, 13, 0
   * - 2
     - 44 to 52
     - 23, 24, 14, 3
   * - 3
     - 52 to 60
     - 25, 18, 14, 7

For example, address 0x00 is four amplitudes of 1, so bottom entry 0
is 0x8000_0400 (valid, type 0, width 4, rank 0).

Middle layer
------------

A middle sequence of class ``c`` holds exactly ``c`` blocks of type 3
(0 to 3). Its rank is its position in lexicographic order among all
sequences of its class, with position 0 most significant and symbol 0
first.

The walk's state at position ``i`` is ``s = 4i + n``, where ``n`` is the
number of type-3 blocks at positions ``i`` to 15. It starts at ``s(0) =
c``. Entry ``MID[16i + 4n + t]`` for symbol ``t`` is built as follows,
with ``n' = n - [t = 3]``:

- It is valid when ``n' >= 0`` and, at position 15, ``n' = 0``.
- ``next_state`` is ``4(i+1) + n'``, and 0 at position 15.
- ``count`` is the sum of ``N(i+1, n - [b = 3])`` over the valid symbols
  ``b < t``, which is ``t * N(i+1, n)`` because only symbol 3 uses up a
  type-3 block. ``N(p, n) = C(16-p, n) * 3^(16-p-n)`` is the number of
  ways to fill positions ``p`` to 15 with exactly ``n`` type-3 blocks.
- ``width`` is 25 at position 0 and 0 elsewhere.

For example, entry 1 (position 0, ``n`` = 0, symbol 1) has count
``N(1, 0) = 3^15 = 14,348,907`` (0xDA_F26B) and next state 4.

Every class holds more than 2^25 sequences, so every 25-bit rank names
a sequence, and a sequence whose rank is 2^25 or more is refused as
invalid.

.. list-table::
   :header-rows: 1

   * - class
     - sequences ``C(16, c) * 3^(16-c)``
     - ratio to 2^25
   * - 0
     - 43,046,721
     - 1.28
   * - 1
     - 229,582,512
     - 6.84
   * - 2
     - 573,956,280
     - 17.1
   * - 3
     - 892,820,880
     - 26.6

Top layer
---------

The top sequence is the 16 middle types, of which at most one may be 3.
Its state at position ``i`` is ``s = 2i + u``, where ``u`` is the number
of 3s before position ``i`` (0 or 1), and the walk starts at ``s(0) =
0``. Entry ``TOP[8i + 4u + m]`` for symbol ``m`` is built with ``u' = u
+ [m = 3]``:

- It is valid when ``u' <= 1``.
- ``next_state`` is ``2(i+1) + u'``, and 0 at position 15.
- ``count`` is ``m * N_top(i+1, u)``, with ``N_top(p, u) = 3^(16-p) +
  (16-p) * 3^(15-p)`` for ``u`` = 0 and ``3^(16-p)`` for ``u`` = 1.
- ``width`` is 28 at position 0 and 0 elsewhere.

There are ``N_top(0, 0) = 272,629,233`` top sequences, 1.6% more than
2^28, so every 28-bit rank names one.

Payload
-------

The payload is 256 * 4 + 16 * 25 + 28 = 1,452 bits, and a frame returns
23 words. The last word holds 44 payload bits and 20 zero bits.

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - 0 to 1023
     - rank of block ``k`` at bit ``4k``
   * - 1024 to 1423
     - rank of middle sequence ``j`` at bit ``1024 + 25j``
   * - 1424 to 1451
     - top rank

Because every rank fits its class, every 1,452-bit string is a payload.
The matcher in the model takes the top rank first and unranks it into
the 16 middle types. It then unranks each middle rank within its class
and picks each block by its type and bottom rank.

Amplitude distribution
----------------------

With uniform payload bits the amplitudes have the probabilities below.
The model computes them exactly from the tables (``python3
model/palatka_model.py`` prints them), and a run of random frames
through the matcher agrees to within its sampling noise.

.. list-table::
   :header-rows: 1

   * - amplitude
     - 1
     - 3
     - 5
     - 7
   * - probability
     - 0.48154
     - 0.34782
     - 0.15052
     - 0.02012

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - entropy of one amplitude
     - 1.5622 bit
   * - code rate, 1,452 / 1,024
     - 1.4180 bit per amplitude
   * - rate loss
     - 0.1442 bit per amplitude
   * - mean squared amplitude
     - 8.361 (21 for uniform amplitudes)

Test cases
----------

``python3 model/gen_cases.py`` writes the tables and the testbench's
stimulus and expected results into ``tests/cases``, from fixed seeds.
Every file can be read with ``$readmemh``. Its first line is a comment
saying that it is generated, and each following line holds one word in
hex, in the order given below. The model's own tests
(``python3 -m pytest tests/model``) include one that fails when these
files differ from what the generator writes.

.. list-table::
   :header-rows: 1

   * - file
     - words
     - contents
   * - ``bottom_table.hex``
     - 256 x 32 bits
     - bottom table, entry 0 first
   * - ``middle_table.hex``
     - 256 x 64 bits
     - middle table
   * - ``top_table.hex``
     - 128 x 64 bits
     - top table
   * - ``frames.hex``
     - 240 x 64 x 32 bits
     - good frames as ``fec_data`` beats, frame after frame
   * - ``words.hex``
     - 240 x 23 x 64 bits
     - their payload words, frame after frame
   * - ``bad_frames.hex``
     - 7 x 64 x 32 bits
     - frames with one fault each (a block outside the code at block
       0, 37 and 255, a sequence with four type-3 blocks, two middle
       types 3, a middle rank of 2^25 or more, a top rank of 2^28 or
       more)
   * - ``bad_info.hex``
     - 7 x 32 bits
     - per bad frame, the word count in 15:0 and the error flag in
       bit 16, with the fault as a comment
   * - ``symbols.hex``
     - 2,048 x 128 bits
     - ``sym_data`` beats
   * - ``demap_config.hex``, ``demap_config_reset.hex``
     - 4 x 64 bits
     - ``DEMAP_CFG``, ``PRIOR_X``, ``PRIOR_Y`` and ``DELAY``
   * - ``llr_demap.hex``, ``llr_demap_reset.hex``
     - 2,048 x 240 bits
     - demapper output per symbol beat, before the deinterleaver
   * - ``llr_out.hex``, ``llr_out_reset.hex``
     - 1,921 and 1,951 x 240 bits
     - ``llr_data`` of every beat with ``llr_valid``, in order, when the
       symbol beats are the first valid beats after reset or after the
       write of ``DELAY``

The good frames start with the all-zero payload, the all-ones payload
and a payload of alternating bits, and the rest are random. The symbol
beats are a sweep that gives every dimension every sample value (256
beats), 128 beats of extreme samples, 1,024 beats of shaped points
with noise, and uniform random beats.

The files without a suffix use a programmed configuration, and those
ending in ``_reset`` use the reset values with zero priors. For the
programmed one we assumed a sample scale of 16 per amplitude step and
noise deviations ``sigma`` of 8 (X) and 9.5 (Y), with 160 metric units
to a nat. Then ``g = 160 * 16 / sigma^2`` and ``c(a) = 160 * (16^2 *
a^2 / (2 sigma^2) - ln P(a))``, less its smallest value, where ``P``
is the distribution above. The ``a^2`` term is in the prior because
the metric has no term in ``x^2``. The result is ``DEMAP_CFG``
0x001C_2807 (``LLR_SHIFT`` 7, ``G_X`` 40, ``G_Y`` 28) and ``DELAY``
0x7F40_1D03 (delays 3, 29, 64 and 127).
