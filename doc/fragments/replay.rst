Register replay rules
---------------------

Every register request carries a 16-bit sequence number and a 16-bit epoch.
The host keeps one request outstanding and sends it again, unchanged, until it
gets a final answer. The endpoint executes a request once, and answers every
copy of it that arrives later from a stored response, so a lost or duplicated
frame in either direction never runs a write twice. The epoch tells the host
that the endpoint has been reset since it last looked.

Endpoint state
~~~~~~~~~~~~~~

The endpoint holds three things, and none of them has a reset. They take their
power-on values from the bitstream.

=====================  ================================  ===========================
state                  power-on value                    changed by
=====================  ================================  ===========================
epoch                  0                                 +1 on every endpoint reset
next expected number   0                                 +1 on every execution
stored response        status 1, number 0, epoch 0,      every execution
                       address, data and aux 0
=====================  ================================  ===========================

An endpoint reset steps the epoch once, however long it lasts, and keeps the
next expected number and the stored response. The power-on reset does not step
the epoch. Both counters wrap modulo 2^16.

Handling a request
~~~~~~~~~~~~~~~~~~

The endpoint takes a payload whose type byte is 0x01, whose op byte is 0 or 1
and which has at least 12 bytes. It drops any other payload without an answer.
It then applies the first rule that matches.

1. If the epoch differs from the current epoch, the answer is status 1 with
   the next expected number and the current epoch. Nothing is executed.
2. If the number is the next expected one, the request goes to the register
   bus. Whatever status the bus returns (0, 2 or 3), the response is stored
   and sent, and the next expected number steps by one.
3. If the number is one below the next expected one, the stored response is
   sent again exactly as it was stored.
4. Anything else gets status 1 as in rule 1.

A stored response keeps the epoch in which its request ran. So in a response of
status 0, 2 or 3 the epoch field gives the epoch of execution, and in a status
1 response it gives the current epoch.

Status 2 and 3 use up their number like status 0. A late copy of a refused
request is then answered from the store and can never run after the host has
been told that it did not.

While a bus access is outstanding, and while a response is being sent, the
endpoint takes no further request. Requests wait in the receive FIFO meanwhile.

Reset of the endpoint
~~~~~~~~~~~~~~~~~~~~~

A write to ``RESET`` with bit 5 set is executed and answered like any other
write. After its response has been handed to the response stream the endpoint
takes no further request until ``rst_sys`` arrives, and the system registers
raise the ``clk_sys`` reset once that response has been sent. A copy of the
write that arrives later is answered from the store and does not reset the
endpoint again.

The endpoint must not be reset alone while a bus access is outstanding,
because the target may already have run the access and the retry would then
run it again. The only reset of ``clk_sys`` alone is the one above, which comes
when the endpoint is idle. A board reset can cut an access short, but it
resets every register target as well, so only the execution after it counts.
A ``reg_done`` that arrives in the first cycle of a reset is dropped with its
access.

Host rules
~~~~~~~~~~

The host keeps its own epoch and next number and follows these rules.

* It sends one request at a time and repeats it, with the same number, until
  it accepts a final answer.
* On status 1 with an epoch newer than its own (in 16-bit serial-number order)
  it adopts that epoch and treats the ``clk_sys`` registers as back at their
  defaults. It then repeats the outstanding request under the adopted epoch
  with the same number. It draws no other conclusion from a status 1 answer.
* It accepts a status 0, 2 or 3 answer only if the number equals that of the
  outstanding request, and ignores every other answer as stale.
* If an accepted answer carries an epoch older than the host's own, the request
  ran before a reset that the host already knows of. Its read data is from
  before that reset, and a write to a ``clk_sys`` register has been undone.
* Status 2 or 3 means the request did not run. To try again the host sends it
  as a new request with the next number.

A host that starts without any state sends a read of ``ID`` with any number and
epoch. A status 1 answer gives it the current epoch and the next number.

The status 1 answer does not tell the host whether its request ran. For
example, a write with number 7 is executed in epoch 3, its response is lost,
and the endpoint is reset. The retry of (7, 3) gets status 1 with epoch 4 and
next number 8. The host adopts epoch 4 and sends (7, 4), which matches rule 3,
and gets the stored response of number 7 with epoch 3. The write ran once, and
because epoch 3 is older than 4 the host knows that the reset came after it.
Had the bus refused number 7 instead, the same exchange would return the
stored status 2, although the next number would again be 8.

Model check
~~~~~~~~~~~

``formal/replay.m`` is a Murphi model of one host, the endpoint and its
register target, run by ``formal/run_model.sh`` (``make model``). Each channel
holds two frames that can be lost or delivered in any order, and duplicated
once. The endpoint can be reset once on its own while idle, as well as by a
sys reset write, and the bus can refuse one access. The host makes three
requests, each freely a read, a write or a sys reset write, and the target is
a ``clk_sys`` register that the endpoint reset clears.

The verifier checks that no request runs twice, that every request the host
concludes as executed ran exactly once and every refused one never, that read
data accepted under the current epoch equals the value the host last wrote,
and that the host can always still finish (no deadlock and no livelock). It
explores 3,779,993 states in about 30 s on 15 cores. We also ran it once with
each bound raised by one, with no error found.

==========================  ===========  ========
bound raised                states       time
==========================  ===========  ========
two endpoint resets         14,237,282   148 s
four requests               21,404,455   224 s
two duplicates each way     9,103,136    100 s
==========================  ===========  ========

The model leaves out the following.

* Sequence and epoch wrap. Numbers run 0 to 3 and epochs 0 to 4 without
  wrapping, so the model assumes that no frame outlives 32,768 requests or
  32,768 resets.
* A board reset in the middle of a bus access. It resets the targets too and
  is covered by the ``board-reset-mid-access`` case only.
* The clock crossings of the register bridge, whose reset rule is given above.
* Status 3, which follows the same rules as status 2.
* More than one host.

We found that answering a sys reset write only after the reset, or not at all,
breaks no property, because the host recovers through the epoch as after any
lost response. The ordering saves the host one round trip.

Counterexamples and test cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our first drafts of the rules failed in the verifier, and we then checked each
final rule by removing or changing it. Every counterexample met on the way
became a case in ``tb/unit/reg_endpoint/replay_cases.txt``, which the RTL
testbench and the Python model both run.

=================================  ==========================================================
case                               counterexample without the rule
=================================  ==========================================================
``next-kept-across-reset``         The reset cleared the next number. A write ran, its
                                   response was lost, and the retry under the new epoch ran
                                   it again.
``old-epoch-not-executed``         Without the epoch check, a request sent before the host
                                   knew of a reset ran against reset registers.
``replay-keeps-execution-epoch``   A replay carried the current epoch. The host took read
                                   data from before the reset as current.
``refusal-consumes-number``        A refusal left the number unused, and a late copy of the
                                   refused write ran after the host was told it had not.
``refusal-across-reset``           The host read "next number is n + 1" as "n ran" although
                                   n had been refused.
``sys-reset-write``                The reset cleared the stored response, and the retry of
                                   the sys reset write under the new epoch found nothing.
``board-reset-mid-access``         A reset during a bus access let the access run twice.
=================================  ==========================================================

The case ``done-in-first-reset-cycle`` comes from the RTL rather than the
model. An endpoint that stored a completion arriving in the first reset cycle
passed every other case.

The other cases cover plain operation, duplicates, status 3, the power-on
store, malformed frames and a duplicate that arrives during a long access.
Every case starts from power-on and is a list of steps, one per line, with
numbers in hexadecimal.

==================================  ==========================================================
step                                meaning
==================================  ==========================================================
``request op seq epoch addr data``  send a request padded to 12 words
``raw n w0 ... wn-1``               send n payload words as given
``expect st seq epoch addr d aux``  the next response, all six fields
``silent``                          no response within 300 cycles
``refuse st``                       the next bus access answers status st and does not run
``hold``                            the next bus access runs but never completes
``delay n``                         the next bus access completes after n cycles
``reset``                           reset the endpoint and flush the request queue
``reset-at-done``                   as ``reset``, starting in the cycle of ``reg_done``
``accesses n``                      the target has run n accesses so far
==================================  ==========================================================

The testbench target holds 16 words addressed by ``addr[3:0]``. A read returns
the word in the data field and the running access count in aux. A write stores
the word and returns the access count in data and the inverted write data in
aux, so any second execution shows in the response. A top-level test can
replay a case through the Ethernet pins by sending each request as a frame,
issuing a ``RESET`` write with bit 5 for ``reset``, and comparing the register
it touched instead of the access count.

Endpoint ports
~~~~~~~~~~~~~~

``reg_endpoint`` (``rtl/eth/reg_endpoint.sv``) runs on ``clk_sys``. Streams
carry the payload only, as 32-bit words with payload byte 0 in bits 31:24.

================  ===  =====  =====================================================
port              dir  width  meaning
================  ===  =====  =====================================================
``clk``           in   1      ``clk_sys``
``rst``           in   1      synchronous active-high reset of ``clk_sys``
``req_valid``     in   1      request word valid
``req_data``      in   32     request word
``req_last``      in   1      last word of the payload
``req_ready``     out  1      word taken, low in reset and while a request is handled
``resp_valid``    out  1      response word valid, low in reset
``resp_data``     out  32     response word, four per response
``resp_last``     out  1      on the fourth word
``resp_ready``    in   1      response word taken
``reg_valid``     out  1      one-cycle register request
``reg_write``     out  1      1 write, 0 read
``reg_addr``      out  16     word address
``reg_wdata``     out  32     write data
``reg_done``      in   1      completion, any number of cycles later
``reg_status``    in   2      status as in the register response
``reg_rdata``     in   32     read data
``reg_aux``       in   32     auxiliary data
================  ===  =====  =====================================================

The request stream must hold good frames of EtherType 0x88B5 only. Padding
after the third word is read and ignored. After the last request word the
endpoint needs one cycle to decide, then the bus time, then four cycles for the
response if ``resp_ready`` stays high. Its protocol state steps the epoch only if ``rst`` is seen on at least one ``clk`` edge, and
it relies on ``rst`` being asserted from power-on until the first release.
