Faults found by the testbench and the mutant check
==================================================

These runs changed the RTL. Each fault was fixed at its cause, and the
test that showed it stays in the testbench.

.. list-table::
   :header-rows: 1

   * - run that showed it
     - what was seen
     - cause
     - fix
   * - mutant check, baseline with no mutant on
     - ``+test=workload`` failed on the RTL as read back by Yosys: words
       16 to 22 of every frame wrong, ``out_error`` on good frames
     - the type store wrote ``bits[2*block +: 2]`` with a variable
       index, which the written-back netlist turned into a select with a
       negative base, and Verilator reads that from bit 0, so only
       position 0 of each slot was written
     - the write loops over the 16 positions with constant indices
   * - four-state reset check (``make xcheck``)
     - ``word_first``, ``word_last`` and ``word_error`` unknown from reset
       until the first word
     - the three flags were registered without reset
     - cleared on reset
   * - ``+test=long_payload``
     - the packer's ``no_stall_check`` fired with 32-word frames next to
       frames cut short by an early ``fec_first``
     - the 32-word store cannot hold a 32-word frame plus the next
       frame's early words
     - ``PAYLOAD_BITS`` above 1,984 bits is refused
   * - ``+test=long_payload``, single-fault frames
     - a block whose rank does not fit its width came out as good
     - the lane checked ``valid`` and the width, and masked the rank
     - such a block is invalid
   * - ``+test=long_payload`` with short payloads, and in the four-state
       simulator
     - the partition stalled for good after a long bad frame, and an
       aborted frame right after reset drove the packer's control
       unknown
     - the packer's word index went on counting past the frame's word
       count and skewed the issue credit; an aborted frame's missing rows
       were read as they stood in the buffer
     - the word index stops at the word count (the length is still
       counted), and the missing amplitudes of an aborted frame read as
       label 0

Mutant scores with the tests written for the survivors (sign-off's
mutant check, one run each):

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - all modules, after
     - control logic, after
   * - ``palatka``
     - 24 of 30
     - 28 of 30
     - 18 of 20
   * - ``dematch``
     - 24 of 30
     - 27 of 30
     - 17 of 20

The "after" scores come from the sign-off runs on the RTL with these
fixes. CI repeats the mutant check at both levels at every landing.

Second round of survivors
-------------------------

The mutant checks of the top's run 26 and of the partition's sign-off
after the GDS change left ten survivors. Five now fail a run and five
stay. Neither the RTL nor the draw was changed, and the numbers are
those of ``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - line
     - change
     - caught by
   * - ``palatka`` 0
     - ``demap_slice.sv:74``
     - in slice 14, bit 13 of the bound for amplitudes 1 and 5 inverted
       in the first term of the borrow chain
     - ``+test=deinterleave``, steep priors
   * - ``palatka`` 14
     - ``buffer_rf_64x64.sv:44``
     - bit 23 of the bypass register of ``u_dematch1`` stuck at 0
     - ``+test=single_partition``, test mode
   * - ``palatka`` 98
     - ``packer.sv:405``
     - the grant edge of ``u_dematch2`` taken from an inverted
       ``word_ready``
     - ``+test=single_partition``, frame pairs
   * - ``palatka`` 108
     - ``ring_node.sv:115``
     - the packet age of ``u_dematch0`` does not count
     - ``+test=reset_access``, hop 1
   * - ``dematch`` 103
     - ``ring_node.sv:271``
     - stage 0 of the delay line kept through a ring reset
     - ``+test=ring_reset``, idle beats
   * - ``dematch`` 6
     - ``table_ram_256x32.sv:44``
     - bit 22 of lane 3's bypass inverted
     - none, test mode refuses ring reads
   * - ``dematch`` 8
     - ``table_ram_128x64.sv:41``
     - bit 53 of the top table's bypass stuck at 0
     - none, test mode refuses ring reads
   * - ``dematch`` 102
     - ``buffer_rf_64x64.sv:22``
     - the macro's read enable left on in test mode
     - none, no output uses those reads
   * - ``dematch`` 29
     - ``mid_walk.sv:175``
     - bit 1 of the index in walker 0's slot 1 stuck at 1
     - none, equivalent
   * - ``dematch`` 99
     - ``packer.sv:212``
     - ``PAYLOAD_BITS`` taken into cursor 1 in every idle cycle
     - none, equivalent

Tests added
~~~~~~~~~~~

``+test=deinterleave`` ends with four settings whose gains are near full
scale and whose priors have a single step of 65,535. Mutant 0 shows only
when the product ``P = g * |y|`` has bit 13 set (8,192 or more) while the
bound does not, and the near minimum lies at amplitude 5, which needs
``c(7) - c(5)`` above ``2P``, a prior step above 16,384. Any gain and prior
is legal, so this is a normal setting. The random settings before it
rarely give both at once in slice 14. Shifts of 12 to 15 keep the LLRs
short of saturation, where the two minima would no longer differ.

``+test=single_partition`` deals two frames to partition 2 alone, and
later two to partition 0 alone, with one-beat frames for the disabled
partitions between them. The two frames then stand next to each other in
the order queue, and the merger lowers ``word_ready`` for exactly one
cycle between the grants. Mutant 98 misses that rising edge and the
second frame never leaves.

The same run then takes the block into test mode. After a core reset and
a broadcast table write, the functional clocks are stopped low,
``test_mode`` rises, and ``scan_clk0`` runs at 200 MHz with ``scan_en`` at
0, so every register runs on it and every SRAM read returns its wrapper's
bypass register. One frame goes to each partition, each after the last
has finished. The four partitions are copies of one design with the same
inputs, so they must return the same words, and partition 0's words must
differ from those its tables give. Mutant 14 changed 13 of the 23 words
of partition 1::

    ERROR single_partition cycle 70573 ring 7050: test mode: word 0 from partition 1 reads 20880a80b0082c0a, from partition 0 20880a80b0882c0a

``+test=reset_access`` adds hop 1 to the core resets across a ring write,
at 245 to 275 ns after the packet starts, where the reset meets that
node's handshake with its core. With mutant 108 the node never gives up
waiting for the acknowledge, and every later access to partition 0 is
refused.

``+test=ring_reset`` adds a ring reset across a train of twelve packets
that pass every node, timed so that each node holds a data beat of all
ones. The ring monitor now also requires data 0 on every idle
``ring_out`` beat, because the bench sends idle beats with data 0 and a
node passes every beat on unchanged. Mutant 103 fails this in
``+test=ring_reset`` from any start, and in every run from a random
start, since stage 0 then keeps its start value through the first
reset.

Each new check was seen to fail once: the ones above on their mutants,
run on the sign-off's mutated netlist with ``+signoff_mutant``, and two
on copies of the RTL in the build folder. With ``test_mode`` cut out of
the five SRAM wrappers the test-mode phase reported ``words as from the
tables, the bypass took no part``, and with stage 0 left out of the
delay line's reset ``+test=ring_reset`` reported ``idle ring_out beat
with data ffff``.

Survivors that stay
~~~~~~~~~~~~~~~~~~~

Bits 22 of a lane table's bypass and 53 of the top table's (mutants 6
and 8) feed no lookup and no walk, only the read data of a ring access.
In test mode the ring node's two sides both run on ``scan_clk0``, so the
handshake with the core needs more cycles than the six that the node
waits for the answer, and every access comes back refused. A read of
lane 3's entry 7 sent in test mode came back as ``8000 0b07 1234 5678
9abc def0 0003``, with resp, done and err set and its own data beats. In
functional mode the wrapper selects the macro. These bits are seen only
through the scan chains of the netlists, which the mutant check does not
simulate.

Mutant 102 leaves the buffer macro's read enable on in test mode. The wrapper does
not select the macro's data in test mode, and in functional mode every
read comes before the use of its data, so the extra reads reach no
output. The check sets aside mutants that change only unused reads, but
not this one.

Mutant 29 sets bit 1 of the sequence index in walker 0's slot 1. That
slot takes only sequences 2, 6, 10 and 14, because the slot and the
index both come from the dispatch count, so the bit is always 1 already
and the mutant is equivalent. Mutant 99 loads ``PAYLOAD_BITS`` into
cursor 1 in every idle cycle instead of only with the frame's first block
ranks. The cursor leaves idle only with that same load, and the value is
read only when the frame is flushed, so this one is equivalent too. The
check's proofs did not settle either within their time.

Scores
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``palatka``
     - all modules
     - 28 of 30
     - 30 of 30
   * - ``palatka``
     - control logic
     - 18 of 20
     - 20 of 20
   * - ``dematch``
     - all modules
     - 27 of 30
     - 27 of 30
   * - ``dematch``
     - control logic
     - 17 of 20
     - 18 of 20

"Before" is the mutant check of the top's run 26 and of the partition's
sign-off after the GDS change. "After" is the mutant check alone on the
new testbench, one run a level::

    signoff run signoff/dematch.toml --only mutants -j 3 --out build/h-mutants/signoff-dematch
    signoff run signoff/palatka.toml --only mutants -j 3 --out build/h-mutants/signoff-palatka

Their reports read::

    dematch  90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
             90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    palatka  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
             100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The additions make the eleven runs about a fifth longer in Verilator
(31 to 37 s of CPU on the loaded machine, where the sign-off's bench
check had read 15 s), most of it in ``+test=reset_access``. All eleven
runs pass in the simulator (``make bench-sim``) and in Verilator.

The design files now give ``scan_clk0`` and the partition's ``scan_clk``
their 5 ns period, and the sign-off's bench and gate-level checks passed
on the new testbench in the whole runs 28 (``dematch``) and 29
(``palatka``), whose mutant checks read the same scores: ``dematch`` 27 of
30 and 18 of 20, ``palatka`` 30 of 30 and 20 of 20.
