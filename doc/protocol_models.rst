Protocol models
===============

Two Murphi models in ``formal/murphi`` check the rules that the control port
and the delay-model engine must keep. The control message model covers the
requests between host and board over a UDP path that loses, duplicates and
reorders packets. The engine and pipeline model covers the engine's set
handover and the lane's fringe phase pipeline cycle by cycle. Both run at the
smallest size at which requests collide, and both were written before the RTL
of their units.

Running the models
------------------

You need rumur (Debian package ``rumur``) and gcc. The Makefile generates
each verifier, compiles it with ``gcc -O2 -mcx16`` and runs it::

   make -C formal/murphi model
   make -C formal/murphi model-broken

``model`` fails when rumur or gcc is missing, when a verifier does not compile,
when a property fails, or when the log does not end with the checker's
``No error found.`` line and a state count. ``model-broken`` builds every
broken variant (the constant ``BUG`` set to 1 to 6) and fails unless each one
stops on a property. ``parse_result.sh`` reads the verdict. It was shown to
fail on an empty log and on a log without the success line, and ``model``
failed as intended with ``RUMUR=rumur-missing``. The verifier output goes to
``build/murphi`` unless ``BUILD`` is given.

The models are not part of CI.

Results
-------

These figures are from the last run of ``make model`` on the development
host, with other jobs sharing its 15 cores, so the times vary with the load.

=================  ==========  ===========  ======  ==============  =======
Model              States      Rules fired  Time    State size      Result
=================  ==========  ===========  ======  ==============  =======
control_messages   4,769,647   17,926,967   17 s    312 bits        pass
engine_pipeline    22,639,896  136,029,187  69 s    132 bits        pass
=================  ==========  ===========  ======  ==============  =======

The first complete version of the control model (three messages in flight,
an early retransmission and a 14-step script) explored 128,010,528 states in
114 s on an idle host and 290 s on a loaded one. That was too close to the
five-minute limit, so the script was cut to the steps below and the early
retransmission was removed, since a duplicated request covers the same case.

Control message model
---------------------

The model has one host, one board and two unordered channels of up to three
messages each. The host runs a fixed script and keeps one request
outstanding.

====  =====================  ===================================================
Step  Request                Purpose
====  =====================  ===================================================
0     epoch query            learn the epoch
1     shadow write, set A
2     commit A at block 2    may be accepted or late
3     shadow write, set B    refused while A is pending
4     commit B at block 3    refused while pending, wrong checksum, late, or
                             accepted
5     cancel                 cancels whatever is pending
6     sys_clk soft reset     answered before it acts
7     reload                 answered before it acts, new epoch
8     epoch query            learn the new epoch
9     status read            final view
====  =====================  ===================================================

The board executes requests with the replay rules of :doc:`control_protocol`.
An execution goes through three steps: the access (which changes the engine
and writes the record as not completed), the completion (the record gets its
response), and the transmission. Between any two of them the environment may
reset the sys_clk domain (twice at most), and the supervisor may reconfigure
the device once. The network may lose two messages and duplicate one. The
engine's block counter advances from 0 to 3 on its own, and a pending set
takes effect when it reaches the set's block.

==============================  =================================================
Property                        Checked as
==============================  =================================================
each request acts at most once  a ghost flag per sequence number, asserted
                                clear on execution, and a ghost flag per reload
                                asserted clear at reconfiguration
a committed set is the one the  at the swap, the shadow buffer holds the set
host wrote                      being committed
the host's view matches the     while the host is idle and sure of its last
board                           answer, its pending and active sets equal the
                                board's, or the board has since swapped in the
                                set the host saw pending
order                           a response carries the sequence number of the
                                outstanding request or an earlier one, never a
                                later one
a message a state does not      every response kind has a defined handling in
expect is an error              the host's current step, and any other is an
                                error
no deadlock                     deadlock detection ``stuck``: every state
                                other than the finished script must have an
                                enabled rule
==============================  =================================================

The model leaves out the capture and flash requests (reads are repeated, and
a flash program is a write like any other), the heartbeat, the timebase, the
register crossing timeout, sequence numbers beyond 31 and their wrap (serial
comparison is reduced to integer comparison), and the counters. A set is one
shadow word, which is enough to show a mixed commit but not a partly written
set of 49 words.

Engine and pipeline model
-------------------------

The model has one beam with two streams in one lane, each stream on its own
channel slot. A block is an epoch of four cycles: the block start, two cycles
in which the lane reads one stream each, and a cycle in which the last
write-back lands. The phase word is read in one cycle and written back in the
next, through one write port.

At the block start the lane latches the engine's parameters of the previous
block, the engine prepares the new block (judging a pending commit, swapping
at M0, applying a timebase load), and the engine output becomes visible to the
lane from the second cycle, like the value presented from cycle 2048 in the
design. Phases are taken modulo 8, and a set's delay is
``tau = a0 + a1 * min(t, length - 1)`` modulo 8. Set A has a0 = 1, a1 = 3 and
is valid for two blocks, and set B has a0 = 5, a1 = 2 and three blocks, so both
expiry and a switch occur. The
channel numbers are 1 and 3, and a channel write changes one to the other in
the shadow table. At the block start the lane copies the shadow table to the
table it reads and, when a write has landed since the last copy, reads the
block with the absolute phase. A write lands after the read of its cycle, and
a write in the block start cycle lands after the copy.

The environment may write the shadow buffer twice, commit three times at any
block, cancel twice, write a channel entry twice (landing in any cycle), and
load the timebase twice to any block, forward or backward. The timebase runs
from block 0 to block 5.

==============================  =================================================
Property                        Checked as
==============================  =================================================
rotated phase                   every stream read in block m with a set active
                                is rotated with ``P(c, tau(m))`` evaluated
                                directly from the set, not only stored
                                correctly
parameters of the right block   outside the block right after a timebase load,
                                the latched parameters are those of block m
no block mixes two sets         both streams of a block use the same set
pending block in the future     a pending commit's block is always later than
                                the current block, so no set takes effect late
no deadlock                     deadlock detection ``stuck``
==============================  =================================================

The block right after a timebase load is excluded from the phase check. It
was numbered before the load, valid-from flags it, and the next block takes
the absolute phase. The model leaves out the 40-bit Horner arithmetic (phase
linearity is what the check relies on), the residual, slope and clamps, the
sample data and its flags, more than one beam, and loads that are not on a
block boundary. It also refuses a pending commit whose block is the loaded
block, so it does not cover a set that takes effect in the block that a load
starts.

Polynomial order
----------------

Neither model depends on the order of the delay polynomial, so release 1.1,
which moved the engine from cubic to quintic sets, changes neither of them.
The engine and pipeline model holds a one-word shadow set and replaces the
arithmetic by a linear delay modulo 8, because its properties concern which
set and which phase each block uses, not how tau is computed. The control
message model carries set identifiers, and its checksum test compares the
shadow word with the committed set, so it never sees a coefficient. The set
length enters the protocol only through the payload length check of the
shadow set write, and the model sends no malformed request.

Both models judge a commit in the step that makes it, so they also leave out
the decision latency of the engine and anything that lands between a COMMAND
and its decision. The late_on_arrival test of the engine unit testbench places
a backward timebase load in that interval. Both models are run again,
unchanged, for the release.

Decisions made to write the models
----------------------------------

The plan did not fix these points, and each is now part of the specification.

- The record notes whether its request has completed. A retransmission of a
  request cut by a sys_clk reset before completion is answered with status 2
  (outcome unknown) and not executed again.
- The record notes whether a reset or reload has been carried out, and a
  replay of its response starts an action that has not been.
- Epoch queries are neither epoch-checked nor recorded. Every other request is
  epoch-checked before the replay rules.
- After answering a reload the image drops every request until it
  reconfigures. The boot epoch is written to flash before the first answer.
- Every response to an engine command carries the engine state after the
  command, and the host takes its view from it.
- A commit is judged in the order same identifier pending, same identifier
  active, another set pending, checksum, late.
- "The block being prepared" is the epoch number that the engine holds when
  it decides the commit.
- A timebase load is backward when the loaded BSN is not above the BSN of
  the slot before it, modulo 2**48. The model's blocks run from 0 to 5, so it
  has no wrap and compares them as integers. A forward load refuses a pending commit whose block is
  earlier than the first block start at or after the loaded BSN, so a load
  onto the block start of M0 lets the set take effect there.
- The engine output for block e is latched by the lane at the start of epoch
  e + 1 and not read live.
- A channel table write goes to a shadow table that is copied at the next
  block start, and the block read after the copy takes the absolute phase for
  every stream. A write in the cycle of the copy is kept for the next one.

Counterexamples and fixes
-------------------------

Two faults in the design came to light. The checker found the first, and the
second was found while the pipeline model was being written. Each is kept as a
broken variant, so the model shows the failure, and each became a test case.

- The control model as first written returned only the result code for a
  commit. A pending set A took effect at its block without a message, the
  host then committed set B, and its view showed B pending but no set active
  while the board had A active. The fix puts the engine state in every engine
  command response (variant 4, ``murphi_commit_state_snapshot.txt``).
- The plan forced the absolute phase on the first block after a channel table
  write. A write in the middle of a block changed the channel number of the
  streams read after it, which were then rotated with the old channel's stored
  phase. The fix takes the write at the block boundary through a shadow table
  (variant 1 of the engine model, ``murphi_channel_write_midblock.txt``).
  Variant 6 shows that a write in the cycle of the copy must stay marked for
  the next copy (``murphi_channel_write_same_cycle.txt``). A load bit per
  stream also passes the model, but it lets the streams read after a write use
  the new number in the block of the write, which the specification rules out.

One further failure came from the model, not the design. After status 2 the
host was idle with a view that did not yet reflect the interrupted request,
and the view check failed. The check now applies only while the host is sure
of its last answer.

Broken variants
---------------

Each variant removes one rule, and ``make model-broken`` confirms that the
model stops on the property named. All eleven were caught in the last run.

=============================  ===================================  ==================================  ======================================
Variant                        Rule removed                         Property that fails                 Test case
=============================  ===================================  ==================================  ======================================
control_messages, 1            expected epoch check                 request acted twice                 murphi_reload_retransmit.txt
control_messages, 2            record kept across a sys_clk reset   request acted twice                 murphi_sysclk_reset_replay.txt
control_messages, 3            shadow writes refused while pending  committed set differs from the      murphi_shadow_write_pending.txt
                                                                    set written
control_messages, 4            engine state in every engine         host view matches the board         murphi_commit_state_snapshot.txt
                               response
control_messages, 5            replay starts an action not yet      host view matches the board         murphi_reload_reply_lost.txt
                               carried out
engine_pipeline, 1             shadow channel table                 rotated phase differs from P(tau)   murphi_channel_write_midblock.txt
engine_pipeline, 2             phase RAM bypass at M0               rotated phase differs from P(tau)   murphi_switch_bypass.txt
engine_pipeline, 3             parameters latched at block start    parameters of another block, or     murphi_engine_latch.txt
                                                                    block mixes two sets
engine_pipeline, 4             absolute phase after a timebase      rotated phase differs from P(tau)   murphi_timebase_load_phase.txt
                               load
engine_pipeline, 5             late refusal at a forward load       pending block passed                murphi_forward_load_late.txt
engine_pipeline, 6             write mark kept over the copy        rotated phase differs from P(tau)   murphi_channel_write_same_cycle.txt
=============================  ===================================  ==================================  ======================================

The verifier searches with several threads, so when a variant breaks two
properties, either may be reported first. These lines are from the last run.

::

   model control_messages_bug1: caught as expected, Assertion failed: ...: request acted twice
   model control_messages_bug4: caught as expected, invariant "host view matches the board" failed
   model engine_pipeline_bug3: caught as expected, Assertion failed: ...: parameters of another block
   model engine_pipeline_bug5: caught as expected, Assertion failed: ...: pending block passed
   model-broken: every broken variant was caught

The test cases are in ``tests/cases`` as plain-text scenarios with steps and
expected outcomes, to be turned into directed tests of the top-level
testbench.
