Handshake model
===============

The coefficient handshake of a lane pair is model-checked with Rumur before
the pair checker's RTL is written. The model has two link partners, each
sending requests in its control field and answering the other's requests in
its status field, with both handshakes running at once. Lane 0 carries
partner 0's frames and lane 1 partner 1's frames. Each lane is a queue from
its partner to the analyzer's tap and a second queue from the tap to the other
partner, so the tap can sit anywhere on the link. The analyzer sees one frame
at a time on each lane, may miss a frame, and runs the pair checker of both
directions cycle by cycle. The checker in the model has the state and the
next-state rules of the design's pair checker, and a reference applies the
Interface rules (Interface page, section *Pair checker*) to every frame as it
passes the tap.

You run it from the repository root with ``make model``. It generates the
verifier with ``rumur``, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads, and it fails on any error or when the search does not finish within
five minutes. ``make model-strict`` shows how a missed frame misleads the
checker, as described under *Counterexamples*. Install Rumur with
``apt-get install rumur``.

Partners
--------

A legal partner keeps the handshake in both of its roles.

.. list-table::
   :header-rows: 1

   * - Role
     - Behaviour
   * - Requester
     - From hold, sends an increment or decrement request. Holds it until the
       other partner's status shows updated, then returns to hold, and waits
       for the status to return to not updated before the next request.
   * - Responder
     - With status not updated, answers a received request with updated.
       Holds updated until the request returns to hold, then returns to not
       updated.

A frame that a legal partner's state doesn't expect is an error. In the free
mode partner 0 sends any sequence of field values, and partner 1 stays legal
but accepts whatever partner 0 sends. The free mode gives the traces in which
the verdicts must be raised.

What the model checks
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - No unexpected frame
     - A legal partner never receives a frame that its state doesn't expect.
   * - No deadlock
     - No state is stuck, and from every state both partners can return to
       rest with empty lanes.
   * - Request held until acknowledged
     - With legal partners, a release never passes the tap before the
       acknowledge of its request.
   * - Return to hold before the next request
     - With legal partners, a control field never changes from one active
       value to another at the tap.
   * - Left-over acknowledge never taken
     - With legal partners, a request never starts at the tap while the
       other lane's status still shows updated. The checker counts only an
       acknowledge that rises, so one left over from the previous request
       never counts.
   * - Verdicts raised exactly in the violating traces
     - While no frame has been missed, the checker's early release, no hold,
       timeout and premature-request flags in every cycle equal those of a
       reference that judges every frame as it passes the tap. This holds for
       legal and free partners.
   * - Timeout consistent
     - Part of the check above. The reference counts the age of each request
       up, and the checker loads a timer and counts it down.
   * - No verdict against legal partners
     - While no frame has been missed, legal partners get no early release,
       no hold or premature verdict.

The premature-request flag is the second late change. The model checks it
now, so that the change can be written from the same rules.

Each check was seen to fail on a changed copy of the model:

* a timer that expires one cycle early,
* an acknowledge in the expiry cycle that doesn't prevent the timeout,
* a release judged with the acknowledge of its own cycle,
* a checker that ignores an acknowledge accepted in the cycle of a new
  request, and the same change made to the reference alone,
* partners that answer in the cycle in which a frame passed the tap,
* a requester that releases without the acknowledge,
* a requester that returns to rest without waiting for not updated,
* a requester that starts a new request while the status still shows updated,
* a responder that never returns its status to not updated (deadlock),
* a liveness condition that can't be reached.

What the modelling had to decide
--------------------------------

* A partner answers a frame at least one cycle after the frame passed the
  tap, because it must first receive the field word and then send a later
  frame. Without this rule the Interface rules misjudge legal partners. The
  model then fails on a release that passes the tap before its acknowledge.
* A control change accepted in a cycle is judged against the acknowledges of
  earlier cycles. A release and an acknowledge in one cycle therefore give an
  early release, and a change to another active value gives a no hold only
  when the old value was acknowledged in an earlier cycle.
* An acknowledge accepted in the cycle in which a request starts from hold or
  changes to another active value counts for the new request, and no timeout
  runs. A legal partner can't raise the acknowledge in the cycle in which its
  request starts at the tap, so this rule matters only after a missed frame
  or with a partner that breaks the handshake. After a missed start, counting
  the acknowledge avoids a false early release (see *Counterexamples*).
* In the cycle in which a timeout expires, the fields accepted in that cycle
  are applied first.
* A change to another active value, before or after the acknowledge, starts
  a new request with its own acknowledge and timeout.
* The checker keeps its acknowledged flag through a release, as the design
  does. Only an active request reads the flag, so the reference may clear it.
* Each frame carries one field change. A missed frame stands for all the
  frames that carried that value, because frames that repeat a value change
  nothing.

What the model leaves out
-------------------------

* Coefficient select, initialize, preset and precoding bits. Any status other
  than not updated is an acknowledge, so updated, minimum and maximum are one
  value, and two active request values stand for all.
* More than one frame in flight on each side of the tap. A run with two took
  longer than five minutes and was cut down to one.
* More than one missed frame in a run. A run with two missed frames also
  passed.
* A ``TIMEOUT`` other than 2 cycles, the value 0 that turns the check off,
  and a write of ``TIMEOUT`` during a request. A run with 3 cycles also
  passed.
* Lock acquisition and loss, parity errors and the core reset. A parity error
  hides a field as a missed frame does, and the checker keeps its state
  through a loss of lock.
* The pipeline latency, which is equal on both lanes and doesn't change the
  order of events.
* The event records and the ``STATUS`` register.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Rules fired
     - Time on 4 threads
     - Result
   * - Timeout 2, one frame in flight on each side of the tap, one miss
       (``make model``)
     - 4,094,388
     - 12,676,746
     - 15 s
     - pass
   * - As above, timeout 3
     - 7,830,584
     - 24,229,200
     - 27 s
     - pass
   * - As above, two misses
     - 18,509,135
     - 56,597,969
     - 66 s
     - pass
   * - As above, two frames in flight on each side
     - more than 79 million
     -
     - not finished in 5 minutes
     - cut down

Counterexamples
---------------

With no missed frame the checker is exact. A missed frame can hide a field
value from it, and then it can raise a verdict against legal partners.
``make model-strict`` holds the checker to the legal partners after a miss
and prints the first trace it finds. To find every kind, the strict check was
also run with the missed step restricted to one of request start, release,
status rise and status return, and with one verdict checked at a time. Four
of these twelve runs fail, with the sequences below, and the other eight
pass. A single miss never gives legal partners a premature-request flag, and
it gives a no hold only after a missed release.

The handshake run of the testbench does not drive these sequences yet. A
bench case for one of them corrupts the marker of each frame that carries the
missed step, or of fewer than three in a row to keep the lane locked, because
in a real link a value lasts several frames. It then checks that the design
raises exactly the verdict that the Interface rules give for the accepted
fields.

In the sequences, lanes 0 and 1 are the two lanes of one pair. A step marked
*missed* is carried only by frames whose markers are corrupted, and every
other step is accepted.

**Missed acknowledge.** Lane 0 gets an early release that its partner did not
commit.

#. Lane 0 control changes from hold to increment.
#. Lane 1 status changes to updated (*missed*).
#. Lane 0 control returns to hold. Early release for lane 0.
#. Lane 1 status returns to not updated. No change is seen.

**Missed release.** Lane 1 gets a no hold that its partner did not commit.

#. Lane 1 control changes from hold to decrement.
#. Lane 0 status changes to updated.
#. Lane 1 control returns to hold (*missed*).
#. Lane 0 status returns to not updated.
#. Lane 1 control changes to increment. No hold for lane 1.

**Missed status return.** The left-over acknowledge hides the next one, and
lane 1 gets an early release.

#. Lane 1 control changes from hold to decrement.
#. Lane 0 status changes to updated.
#. Lane 1 control returns to hold.
#. Lane 0 status returns to not updated (*missed*).
#. Lane 1 control changes to increment.
#. Lane 0 status changes to updated. It equals the accepted value, so no
   acknowledge rises.
#. Lane 1 control returns to hold. Early release for lane 1. If more than
   ``TIMEOUT`` cycles pass between steps 5 and 7, a timeout for lane 1 comes
   first.

**Missed start, acknowledged before the request is seen.** The acknowledge
is accepted while the checker still sees hold, so it looks left over when the
request appears.

#. Lane 1 control changes from hold to decrement (*missed*).
#. Lane 0 status changes to updated. Lane 1's request is still hold in the
   checker, so the acknowledge counts for nothing.
#. In a later cycle, lane 1's next frame, which still carries decrement, is
   accepted. The request starts, and no acknowledge rises.
#. Lane 1 control returns to hold. Early release for lane 1.

If the status change of step 2 and the frame of step 3 are accepted in the
same cycle, the acknowledge counts for the new request and no verdict is
raised. Under the earlier rule, in which an acknowledge answered only the
request held before its cycle, this same-cycle order also gave a false early
release. A run of the strict check with the missed start restricted to this
order passes, and the same run with the earlier rule fails.

The same-cycle rules also give cases without a miss, which need a partner
that breaks the handshake and belong in the same bench run. A release and an
acknowledge accepted in one cycle give an early release. A start from hold or
a change to another active value, with an acknowledge in the same cycle,
gives an acknowledged request and no timeout, and the change also gives a no
hold if the old value was acknowledged. An acknowledge, a release or a
change accepted in the cycle in which the timeout would expire prevents the
timeout.
