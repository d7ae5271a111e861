The control unit in the ctl domain is the only register master. Control
requests arrive on port 0, cross into ctl through the request FIFO and are
executed one at a time, entry by entry, on the register bus. Each request is
answered by one response frame, which crosses to eth_tx through the response
FIFO and leaves in the next gap after an uplink frame. The link between the
baseband unit and the radio head can lose, repeat and delay frames in both
directions, so every request carries a session number and a sequence number,
and the control unit keeps the last response it made. A repeated request is
answered from that copy and is not executed again. Accesses to a domain other
than ctl cross a register bridge, whose outcomes are given below.

Frames and replay rule
~~~~~~~~~~~~~~~~~~~~~~

The control frames, the checks that drop or reject a request, the replay rule
and the rules that the baseband unit must follow are defined in the Interface
document, sections "Control request", "Control response", "Receive checks"
and "Control protocol".

The replay rule compares session and sequence numbers in serial order, so it
cannot tell a delayed copy from a new request once more than 2^31 newer
requests of its session have overtaken it. It is therefore safe only if no
frame stays on the link that long, which holds for any fronthaul link by many
orders of magnitude.

Commanded ctl reset
~~~~~~~~~~~~~~~~~~~

Writing 1 to bit 0 of ``RESET_CMD`` resets the control path. Every entry of
the request executes, its response is stored, and only then is the reset
asserted for 16 ctl cycles. The response may be lost in the reset. Its repeat
is answered from the stored copy and does not reset the control path again.
Requests that arrive while the control path is in reset are dropped at the
port and counted in ``RX_CTL_DROP``, and requests still queued when the reset
starts are lost with the FIFO contents. Their repeats after the reset are new
and execute once.

.. list-table:: Commanded ctl reset
   :header-rows: 1

   * - Reset
     - Kept
   * - request parser, register bus master, SPI and MDIO masters, request
       and response FIFOs, both ends of every register bridge (the far ends
       asynchronously)
     - replay store (session, sequence number, response), register values,
       board outputs, master time and discipline loop, clock monitors, bridge
       tag counters, every other domain

Only the power-up reset clears the replay store. Any reset of either end of a
bridge resets the other end as well, because a toggle cleared at one end only
is taken by the other end for a new request (see "Model check"). The register
that drives the board outputs (``BOARD_OUT``) is reset only at power-up, so
the power amplifier and LNA enables, band selects, LEDs and the transceiver
and PHY reset pins keep their levels through a commanded ctl reset.

Register bridge
~~~~~~~~~~~~~~~

An access to a domain other than ctl crosses a request and acknowledge bridge.
The ctl end toggles the request with the address, data and a 4-bit
transaction tag held steady, the far end executes the access and toggles the
acknowledge with the tag and read data held steady. The ctl end takes only an
acknowledge whose tag is that of the waiting access.

.. list-table:: Entry status
   :header-rows: 1

   * - Status
     - Meaning
     - When
   * - 0
     - ok
     - the access executed once, and read data belong to it
   * - 1
     - no effect
     - the domain is in reset or its clock is marked lost, or the bridge is
       recovering from a reset. Nothing reached the far end and read data are 0
   * - 2
     - outcome unknown
     - no acknowledge within 256 ctl cycles (6.4 us), or the domain entered
       reset during the access. A write may or may not have taken place
   * - 3
     - bad address
     - no register at the address. Nothing is done

After a time-out, and whenever the far domain enters reset, the bridge resets
both its ends, the far end asynchronously, so a request that is still waiting
at the far end is discarded. Until the far clock has run, the far end has left
reset and its ready level has reached ctl through a synchronizer, every access
to that domain completes at once with status 1. A timed-out access has
therefore either executed before the reset or never will. To learn the
outcome of a write with status 2, read the register back (or look at the
effect of a command) once accesses to the domain return status 0 again. The
case behind this rule is a receive clock that pauses for longer than the
time-out, but not long enough for its monitor to mark it lost, while a
register of that port is being written.

The next entry of the request starts as soon as an entry completes, whatever
its status.

dsp register decode
~~~~~~~~~~~~~~~~~~~

The far end of the dsp bridge feeds the dsp register decode, which serves 18
slaves one access at a time: the dsp half of the time block, the two sample
ports, the four receive chains, the four transmit chains, the four CFRs and
the dsp halves of the two fronthaul ports and of the snapshot block. The
bridge's far end and the slaves are spread over the whole device, so the
register bus is a pipelined tree with no combinational path across the die.
The request from the bridge passes two registers before the decode, the
response one register on its way back, and two register slices sit in
series between the decode and each slave. A slice registers the request on
its way out and the response on its way back.

.. list-table:: Register slice
   :header-rows: 1

   * - Event
     - What the slice does
   * - decode presents a request
     - passes it to the slave one dsp cycle later
   * - slave answers
     - takes the request back in the same cycle and passes the response to
       the decode one dsp cycle later
   * - decode keeps its request after the answer
     - passes no new request until the decode drops its own, so the slave
       never sees a request twice
   * - decode drops its request before the answer (bridge time-out)
     - takes its request back and drops any response that arrives later

Every register decode registers the request before its address match and
the match before acting on it. After it has answered, it waits for the
master to drop the request before it takes the next one, because a master
behind the pipeline sees the answer late and drops its request late. The
decode sends the access to every slice with the valid bit set for the
addressed one only, and it returns the response through an AND-OR over that
one-hot select rather than a multiplexer on the slave index.

From the request at the decode to its response, an access to a slave that
answers one cycle after its request takes 7 dsp cycles. The pipeline and the
slices add 7 more, so an access through rrh_dsp_regs takes 14 dsp cycles
(114 ns at grade 8, 152 ns at grade 7) against the bridge's 256-cycle
time-out. A request that the bridge drops at its time-out reaches the decode
two cycles later, so a slave can still see and execute an abandoned access
up to four dsp cycles after the drop. The datapath reset reaches the decode
directly, and a slave of the datapath can see a request for up to two dsp
cycles after the reset rises.

Model check
~~~~~~~~~~~

The replay rule and the bridge were checked with the Murphi model checker
rumur before their RTL was written. ``make model`` builds each model, compiles
the generated verifier with ``cc -O2 -mcx16`` and runs it with a 5-minute
limit. It fails on an error trace, a deadlock, a liveness violation, a time-out
or a missing tool. ``make model-variants`` runs each rule that the check
rejected and passes only if it fails with the expected error, and it leaves
each error trace in ``build/murphi``. Both run outside CI. Every trace was
turned into a scenario in ``tests/cases/control``, which the Python reference
(``model/rrh_model/control.py``) plays in ``model/tests/test_control.py``. The
bridge testbench (``tb/reg_bridge``) plays the bridge scenarios against the
RTL of the bridge.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``control_replay.m``
     - 2 sessions of 4 requests, 2-bit sequence and session numbers, 2 frames
       in flight each way, 1 commanded ctl reset, 1 malformed request
     - 1,658,593
     - 42 s (22 s to explore, the rest for the liveness property)
   * - ``reg_bridge.m``
     - 4 accesses, 3 far clock stops, 2 far domain resets, 1 ctl reset,
       4-bit tag
     - 2,158,579
     - 15 s

The run times are for two verifier threads on the build machine. Neither
model came near the 5-minute limit, so neither was cut down.

Replay model
^^^^^^^^^^^^

``control_replay.m`` contains the baseband unit, the two directions of the
link and the control unit as message handlers. The baseband unit issues
requests (a write, a ctl reset or a malformed request), retries the
outstanding one at any time and can restart once. Each link direction holds
up to two frames and can lose, repeat and reorder them, which also covers any
delay. The control unit applies the replay rule, executes or rejects new
requests, stores the response, drops requests while ctl is in reset and can
lose the response of the request that commands the reset. With 2-bit sequence
numbers, four requests wrap within one session. Bookkeeping variables count
the executions of every request and record whose execution each response
carries.

The model checks that no request executes twice, that no request of an ended
session executes after a newer session's request, that the baseband unit never
takes a response carrying another request's results or reporting success for a
request that did not execute, that a malformed request is rejected and a
well-formed one is not, that the outstanding request is never answered stale,
that no state is stuck, and (as a liveness property) that from every state the
last session can still finish all its requests.

Two assumptions are written into the model. A frame is never overtaken by more
than two newer requests of its session, which is half the 2-bit sequence space
and stands for the 2^31 limit above. Variant ``control_long_lifetime`` allows
three and fails. Frames of an ended session have no such limit.

The model leaves out the radio head's power-up (it clears the store and no
frame outlives it), the entries inside a request (a request executes as one
step, and entry outcomes are the bridge model's subject), the request and
response FIFO depths (covered by the two frames in flight), all timing, and
more than one restart.

Bridge model
^^^^^^^^^^^^

``reg_bridge.m`` follows the bridge cycle by cycle. Each rule firing is one
ctl cycle or one far cycle, interleaved in any order. The ctl end holds the
request toggle, a two-flop acknowledge synchronizer and a two-flop
synchronizer for the far end's ready level. The far end holds a two-flop
request synchronizer, a reset synchronizer (asserted at once, released by two
far edges) and two stages, one that captures the held address and data on a
request edge and one that executes the access and toggles the acknowledge.
The far register records which access wrote it last. The environment stops
and restarts the far clock, lets the monitor mark the clock lost, and holds
the far domain in reset or resets ctl by command, but never during an access
because those commands are themselves register writes.

The 256-cycle time-out is not counted. It may fire at any moment before the
far end has answered, which covers every pause of the far clock and every far
end that never answers. After an answer it may fire only if the far clock had
stopped before the answer, which is the race at the end of the 6.4 us. The
monitor may mark the clock lost while the access waits but not after the far
end answered, because the acknowledge reaches ctl in two ctl cycles and the
monitor needs tens of microseconds.

The model checks that every access executes at most once and in issue order,
that status 1 means the access never executes, that status 0 means it
executed and a read returns its own data, that no access executes after its
status was returned, and that every access can complete. It leaves out
metastability (each synchronizer is an ideal two-cycle delay), the race
between an asynchronous reset and a far clock edge, data widths and the
register decode, and more than one bridge.

Decisions
^^^^^^^^^

The following points were not settled by the requirements and were decided
while writing the models.

* Sessions are ordered, not only compared for a change. With a change test a
  delayed request of the ended session executes after the new session has
  started (``control_session_differs``). That test is safe only if no frame
  outlives a restart of the baseband unit, which the variant with that
  assumption confirms (``control_session_differs_quiet``, 320,403 states, no
  error). Ordering needs no such assumption.
* A rejected request is stored and replayed like an executed one. Its repeat
  then gets the same answer, and the next request is newer than the stored
  one.
* A commanded ctl reset takes effect after the response is stored, and the
  store survives it. The response itself may be lost.
* On a time-out the status is 2, not 1, and both bridge ends are reset before
  any further access, so that a read-back settles the outcome.
* Any reset of one bridge end resets the other. This covers the time-out, a
  far domain reset and the commanded ctl reset.
* The transaction tag is kept, although the model passes without it
  (``bridge_no_tag``, 2,158,579 states, no error) once both ends are always
  reset together. It still stops a stale acknowledge from completing a later
  access if the ends ever disagree (``bridge_ctl_end_reset_no_tag``).

Counterexamples
^^^^^^^^^^^^^^^

Each row is a variant of ``make model-variants``. All runs are single-threaded,
so each trace is a shortest one.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Variant
     - Rule checked
     - Trace found
     - Fix
   * - ``control_plain``
     - no session, no stale rule, store cleared by the ctl reset
     - a request still on the link at a baseband restart executes, and the
       restarted unit takes its response for the answer to its own first
       request, which has the same number
     - session numbers in the match
   * - ``control_no_session``
     - as specified, but no session, frames of the ended session gone at the
       restart
     - request 1 executes and is answered, the unit restarts, its new
       request 1 is answered from the stored copy and never executes
     - session numbers in the match
   * - ``control_reset_clears``
     - store cleared by the commanded ctl reset
     - the request that commands the reset executes, its response is lost in
       the reset, the retry finds no store and resets ctl again
     - store the response before the reset and keep it through the reset
   * - ``control_session_differs``
     - session compared only for a change
     - a request of the ended session arrives after the new session's first
       request and executes
     - ordered sessions, older ones answered stale
   * - ``control_no_stale``
     - only the stored number is matched
     - a delayed repeat of request 1 arrives after request 2 and executes
       again
     - stale rule in serial order
   * - ``control_long_lifetime``
     - a frame overtaken by more than half the sequence space
     - after the sequence number wraps, a delayed repeat of request 1 reads
       as newer and executes again
     - none, this is the lifetime limit of the rule
   * - ``bridge_plain``
     - time-out reports no effect, no reset, no tag
     - the far end captures an access, stalls, the bridge reports no effect,
       then the far end executes it
     - status 2 and reset of both ends
   * - ``bridge_unknown``
     - time-out reports outcome unknown, no reset
     - as above, the access executes after its status was returned
     - reset of both ends
   * - ``bridge_unknown_late``
     - as above, late execution not checked
     - the timed-out request toggle is still in the far synchronizer when the
       next access toggles back, and the far end executes the next access
       twice
     - refuse accesses until both ends are reset
   * - ``bridge_ctl_end_reset``
     - commanded ctl reset clears only the ctl end
     - the cleared toggle reads at the far end as a new request, and the last
       access executes again
     - reset the far end with the ctl end
   * - ``bridge_ctl_end_reset_no_tag``
     - as above, without the tag
     - the acknowledge left at the far end completes the next access at once
       with the old read data
     - reset the far end with the ctl end, and the tag

The two cases found earlier by reading the plan are among these. The baseband
restart that turns a new request into a repeat is ``control_no_session``, the
ctl reset that repeats without end is ``control_reset_clears``, and the
timed-out write that executes late after a pause of RXC1 is ``bridge_plain``.
In that last trace the checker stops at the first error, the late execution,
so the late acknowledge that would complete the next access on the same path
was not traced. The fixed model, which checks that read data belong to their
own access, shows that it cannot happen with the reset and the tag.
