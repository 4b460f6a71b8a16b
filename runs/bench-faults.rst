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

The survivors left are two bits of the SRAM bypass that only test mode
reaches (the testbench holds ``test_mode`` at 0, and the bypass has its
own unit test, which the mutant draw does not count), one comparison
bit of the demapper that needs a prior difference above 8,192, the
grant edge inside the packer, the ring node's packet age counter, the
middle walker's index bit 1, a reset value of the ring node's delay
line, and the packer's block-rank take for lane 1.

The "after" scores come from the sign-off runs on the RTL with these
fixes. CI repeats the mutant check at both levels at every landing.
