Interface
=========

The rename unit (module ``rename``) takes one group of eight decoded micro-ops a cycle from decode and presents the renamed group to dispatch three cycles later. It keeps the logical-to-physical map, the ready state of every physical register, the free lists and the retirement map, and it is told of completed results, retired ops and flushes by the back end. This document gives what is seen at the ports and in the software-visible registers, cycle by cycle where an order matters.

Cycle *c* is the period of ``clk`` that ends with rising edge *c*. A signal is "presented in cycle *c*" when it is sampled at the end of cycle *c*. Lane 0 holds the oldest op of a group and lane 7 the youngest.

Parameters
----------

=================== ======= ==================================================
Parameter           Value   Meaning
=================== ======= ==================================================
``NUM_INT_PREGS``   192     physical integer registers (160 to 224, multiple of 8)
``NUM_VEC_PREGS``   192     physical vector registers
``NUM_FLAG_PREGS``  72      physical flags registers
``DSP_CREDITS``     8       groups that dispatch can hold
``PAYLOAD_W``       16      payload bits a lane, carried unchanged
=================== ======= ==================================================

Tags are 8 bits in every class, and each class has its own tag space. A register operand names its class with one bit (0 integer, 1 vector) and its logical register with five bits.

Ports
-----

Decode (north edge)
~~~~~~~~~~~~~~~~~~~

Fields of lane *i* occupy bits ``[i*W +: W]`` of a bus whose field width is *W*. Source *s* of lane *i* occupies element ``3*i + s``.

===================== ===== ========= ==================================================
Port                  Width Direction Meaning
===================== ===== ========= ==================================================
``dec_valid``         1     in        a group is offered
``dec_ready``         1     out       the unit accepts a group in this cycle
``dec_lane_valid``    8     in        the lane holds an op
``dec_src_valid``     24    in        the source is used
``dec_src_class``     24    in        class of the source
``dec_src_index``     120   in        logical register of the source
``dec_dst_valid``     8     in        the op writes a register
``dec_dst_class``     8     in        class of the destination
``dec_dst_index``     40    in        logical register of the destination
``dec_flags_read``    8     in        the op reads the flags
``dec_flags_write``   8     in        the op writes the flags
``dec_cb_open``       8     in        the op opens a conditional block
``dec_cb_cond``       32    in        condition of the block (4 bits a lane)
``dec_cb_len``        16    in        ops in the block, less one (2 bits a lane)
``dec_cb_else``       24    in        bit *k* set: block op *k+1* takes the inverse condition
``dec_payload``       128   in        carried to dispatch unchanged
===================== ===== ========= ==================================================

A group is accepted in cycle *a* when ``dec_valid`` and ``dec_ready`` are both high in cycle *a*. While ``dec_ready`` is low, decode may change or withdraw the group that it offers. Fields of a lane whose ``dec_lane_valid`` is low are ignored, so a group may hold fewer than eight ops. A group whose lanes are all invalid is still accepted and takes a credit.

Dispatch (south edge)
~~~~~~~~~~~~~~~~~~~~~

======================= ===== ========= ==================================================
Port                    Width Direction Meaning
======================= ===== ========= ==================================================
``dsp_valid``           1     out       a renamed group is presented
``dsp_lane_valid``      8     out       the lane holds an op
``dsp_src_valid``       24    out       copy of ``dec_src_valid``
``dsp_src_class``       24    out       copy of ``dec_src_class``
``dsp_src_tag``         192   out       physical tag of the source
``dsp_src_ready``       24    out       the source's value is available
``dsp_flags_read``      8     out       the op reads the flags (``dec_flags_read`` or predicated)
``dsp_flags_tag``       64    out       physical flags tag read, also the old flags tag to free at retire
``dsp_flags_ready``     8     out       the flags value is available
``dsp_dst_valid``       8     out       copy of ``dec_dst_valid``
``dsp_dst_class``       8     out       copy of ``dec_dst_class``
``dsp_dst_index``       40    out       copy of ``dec_dst_index``
``dsp_dst_tag``         64    out       new physical tag of the destination, 0 if none is written
``dsp_dst_old_tag``     64    out       previous mapping of the destination
``dsp_dst_old_ready``   8     out       the previous mapping's value is available
``dsp_flags_write``     8     out       copy of ``dec_flags_write``
``dsp_flags_new_tag``   64    out       new flags tag, 0 if the flags are not written
``dsp_pred``            8     out       the op is predicated and leaves as a select micro-op
``dsp_pred_cond``       32    out       condition of a predicated op
``dsp_pred_inv``        8     out       a predicated op takes the inverse condition
``dsp_payload``         128   out       copy of ``dec_payload``
``dsp_credit``          1     in        dispatch frees one group
======================= ===== ========= ==================================================

Every ``dsp_*`` output except ``dsp_valid`` is 0 in a cycle in which ``dsp_valid`` is low, and every field of a lane is 0 while its ``dsp_lane_valid`` is low. ``dsp_pred_cond`` and ``dsp_pred_inv`` are 0 for an op that is not predicated.

Wakeup (east edge)
~~~~~~~~~~~~~~~~~~

Eight ports, each able to wake one register result and one flags result of one op in a cycle.

=================== ===== ========= ==================================================
Port                Width Direction Meaning
=================== ===== ========= ==================================================
``wk_valid``        8     in        a register result is available
``wk_class``        8     in        its class
``wk_tag``          64    in        its tag
``wk_flags_valid``  8     in        a flags result is available
``wk_flags_tag``    64    in        its flags tag
=================== ===== ========= ==================================================

Retire (east edge)
~~~~~~~~~~~~~~~~~~

Up to eight ops a cycle, in program order from lane 0, with the fields that they left rename with. A lane with ``rt_valid`` low may lie between retiring lanes and is skipped.

===================== ===== ========= ==================================================
Port                  Width Direction Meaning
===================== ===== ========= ==================================================
``rt_valid``          8     in        the lane retires an op
``rt_dst_valid``      8     in        it wrote a register
``rt_dst_class``      8     in        class of the destination
``rt_dst_index``      40    in        logical register of the destination
``rt_dst_tag``        64    in        tag it took (``dsp_dst_tag``)
``rt_dst_old_tag``    64    in        tag it replaced (``dsp_dst_old_tag``)
``rt_flags_write``    8     in        it wrote the flags
``rt_flags_tag``      64    in        flags tag it took (``dsp_flags_new_tag``)
``rt_flags_old_tag``  64    in        flags tag it replaced (``dsp_flags_tag``)
``fl_valid``          1     in        flush
===================== ===== ========= ==================================================

APB (west edge)
~~~~~~~~~~~~~~~

An APB3 slave on ``apb_pclk`` (100 MHz, asynchronous to ``clk``) with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` (16 bits), ``apb_pwdata`` and ``apb_prdata`` (32 bits), ``apb_pready`` and ``apb_pslverr``. ``apb_presetn`` is its reset, active low.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ========= ==================================================
Port            Width Direction Meaning
=============== ===== ========= ==================================================
``clk``         1     in        core clock, 900 MHz
``rst_n``       1     in        core reset, active low, asserted asynchronously
``scan_en``     1     in        scan shift enable
``scan_in``     27    in        chain inputs
``scan_out``    27    out       chain outputs
=============== ===== ========= ==================================================

Chain *2t* and *2t+1* run through tile *t*, chains 16 to 25 through the top's ``clk`` registers, and chain 26 through the ``apb_pclk`` registers. ``scan_en`` is low in functional operation.

Renaming
--------

Registers and tags
~~~~~~~~~~~~~~~~~~

Each lane tile holds a map of 65 entries: entry *k* for integer register *k*, entry 32 + *k* for vector register *k*, and entry 64 for the flags. After reset logical register *k* of each class maps to tag *k* of that class (entry *k* holds integer tag *k* and entry 32 + *k* vector tag *k*), entry 64 holds flags tag 0, every ready bit is set, and each free list holds the remaining tags of its class in ascending order (integer and vector tags 32 to 191, flags tags 1 to 71).

Allocation
~~~~~~~~~~

Take the valid lanes of a group accepted in cycle *a* in lane order. Every lane with ``dec_dst_valid`` takes the next tag from the head of its destination class's free list, and every lane with ``dec_flags_write`` takes the next flags tag. The group's writes are applied to the map in lane order, so the youngest writer of an entry wins, and the next group sees all of them.

Operand lookup
~~~~~~~~~~~~~~

Every valid lane looks up five operands: its three sources (by ``dec_src_class`` and ``dec_src_index``), the flags, and its old destination (by ``dec_dst_class`` and ``dec_dst_index``). The lookup is made whether or not the operand is used, and its tag and ready bit are presented for every valid lane.

* If an older lane of the same group writes the operand's register (the flags for the flags operand), the youngest such lane supplies its new tag. The operand is then bypassed.
* Otherwise the operand takes the map entry as left by all earlier groups.

The flags tag that a lane reads is also its old flags tag, which retire frees when the lane writes the flags.

Ready bits
~~~~~~~~~~

Each tile keeps one ready bit per physical tag of each class. A wakeup presented in cycle *w* sets its tag's bit at the end of cycle *w* + 1. The allocation of a group accepted in cycle *a* clears its new tags' bits at the end of cycle *a* + 1. Where a set and a clear meet on one bit at one edge, the clear wins.

For a group accepted in cycle *a* and presented in cycle *p* = *a* + 3, an operand that is not bypassed is ready when its bit, as it stands during cycle *a* + 1, is set, or when a wakeup for its tag and class is presented in cycle *a* or *a* + 1. A bypassed operand is ready only when a wakeup for its tag is presented in cycle *a* + 1. Ready bits presented in cycle *p* therefore include every wakeup presented up to cycle *p* - 2. Dispatch must apply the wakeups of cycles *p* - 1 and *p* itself. A register wakeup matches register operands of its class, and a flags wakeup matches flags operands.

Conditional blocks
~~~~~~~~~~~~~~~~~~

A valid op with ``dec_cb_open`` opens a block of ``dec_cb_len`` + 1 ops, itself included, under condition ``dec_cb_cond``. The ops of the block are the opener and the next valid ops in program order, across groups. Block op 0 (the opener) takes the condition and block op *k* (1 to 3) takes the inverse when bit *k* - 1 of the opener's ``dec_cb_else`` is set. Every op of a block is presented with ``dsp_pred`` high, its condition on ``dsp_pred_cond`` and ``dsp_pred_inv``, and ``dsp_flags_read`` high. Its old destination is its extra source (``dsp_dst_old_tag`` and ``dsp_dst_old_ready``).

An opener inside an open block ends the old block and opens its own, and it sets ``ERR_OPEN``. A flush ends an open block. Decode resumes a block that a flush cut with a new opener that carries the remaining ops' condition and mask, so the resumed ops are predicated as before.

Dispatch credits
~~~~~~~~~~~~~~~~

The unit holds a credit counter that resets to ``DSP_CREDITS``. Every accepted group takes one credit. A credit presented on ``dsp_credit`` in cycle *c* is added at the end of cycle *c* + 1. The credits of groups discarded by a flush are added back at the end of the cycle after the flush. The counter's next value is the count less the credit taken in this cycle, plus the credit added and the discarded groups' credits. Where that exceeds ``DSP_CREDITS`` the counter is set to ``DSP_CREDITS`` and ``ERR_CREDIT`` is set.

Ready to decode
~~~~~~~~~~~~~~~

``dec_ready`` is a register. It is high in cycle *c* + 1 exactly when, in cycle *c*, the core is out of reset, ``HOLD`` is clear, no error bit of STATUS is set (since release 1.4, see `Stop on error`_), no flush has been presented in cycles *c* - 8 to *c*, and both of these hold:

* for each class, the free list's count during cycle *c*, less the tags that the group accepted in cycle *c* - 1 takes, less 8 if a group is accepted in cycle *c*, is at least 8;
* the credit count during cycle *c*, less one if a group is accepted in cycle *c*, plus the credit presented in cycle *c* - 1, is at least one.

The free list's count during cycle *c* includes the tags of every retire presented up to cycle *c* - 2, and has the tags of every group accepted up to cycle *c* - 2 taken off. The first term reserves a full window for the next group, so the rate of eight ops a cycle holds while every group presented on ``dsp_*`` in cycle *p* retires by cycle *p* + 14, dispatch returns its credit within three cycles of that cycle, and at most three ops of every group write the flags. The envelope needs ``NUM_INT_PREGS`` of at least 192, since at 160 it shrinks to 10 cycles. Outside that envelope ``dec_ready`` falls and the rate drops, without error.

Retire
~~~~~~

For every lane of a retire presented in cycle *r* with ``rt_valid`` high:

* with ``rt_dst_valid``, the retirement map entry of (``rt_dst_class``, ``rt_dst_index``) takes ``rt_dst_tag`` at the end of cycle *r* + 1 and ``rt_dst_old_tag`` goes to the tail of its class's free list;
* with ``rt_flags_write``, the retirement map's flags entry takes ``rt_flags_tag`` at the end of cycle *r* + 1 and ``rt_flags_old_tag`` goes to the tail of the flags free list.

Lanes are applied in order, so the youngest writer of an entry wins and the older lane's tag is freed first. The retirement map holds the same reset values as the map. Retire must present ops in the order in which they were renamed, and the unit does not check the tags that it is given.

Flush
~~~~~

A flush presented in cycle *f* comes after the retire of cycle *f*. It discards every group that has been accepted and not yet presented with ``dsp_valid`` high, up to and including a group accepted in cycle *f*, so ``dsp_valid`` is low in cycle *f* + 1 and the next two. Every tag taken by an op that has not retired goes back to the head of its free list, in the order in which it was taken, ahead of the tags that were already free. The open conditional block ends. The retirement map, as it stands after the retire of cycle *f*, is then copied into the map of every tile, eight entries a cycle, with the flags entry in the first beat, in cycles *f* + 2 to *f* + 9.

A group accepted in cycle *f* is still renamed in cycle *f* + 1, so its map writes, ready clears and conditional block step (with ``ERR_OPEN``) take place. At the end of cycle *f* + 1 the head reset and the block clear take precedence over that group's pops and block step, and the copy later overwrites its map writes. Each discarded group returns its credit once, also when flushes follow back to back.

``dec_ready`` is low from cycle *f* + 1 to cycle *f* + 9 and follows its rule again from cycle *f* + 10. A flush presented while a copy runs starts the copy again, so ``dec_ready`` stays low until nine cycles after the last flush. Ready bits are not changed by a flush. The back end presents no wakeup after cycle *f* for a tag of an op flushed in cycle *f*.

Retire must not be presented in cycles *f* + 1 to *f* + 9. A retire presented then is ignored and sets ``ERR_RETIRE``. Wakeups may be presented at any time.

Latency and rate
~~~~~~~~~~~~~~~~

A group accepted in cycle *a* is presented in cycle *a* + 3, so it takes four cycles from the decode port to the dispatch port counting both. An accepted group never stalls. With groups offered every cycle, credits returned and retire inside the envelope above, a group is accepted in every cycle, which is 8 ops a cycle or 7.2 G ops/s at 900 MHz.

Stop on error
~~~~~~~~~~~~~

Since release 1.4 renaming stops while ``ERR_OPEN``, ``ERR_RETIRE`` or ``ERR_CREDIT`` is set, so that new groups do not move the maps on from the state of the fault before software has read them. Each bit is set at a clock edge from a registered stage, and ``dec_ready`` is low from the edge after that on, as under ``HOLD``. One more group can therefore be accepted, in the first cycle in which the bit reads as set. Counted from the event at the ports:

============== ========================================================================== ============= ======================
Bit            Set by                                                                     Bit set from  ``dec_ready`` low from
============== ========================================================================== ============= ======================
``ERR_OPEN``   a nested opener in a group accepted in cycle *a*                           cycle *a* + 2 cycle *a* + 3
``ERR_RETIRE`` a retire presented in cycle *r* while retire is blocked                    cycle *r* + 1 cycle *r* + 2
``ERR_CREDIT`` a credit presented in cycle *c* that takes the count above ``DSP_CREDITS`` cycle *c* + 2 cycle *c* + 3
============== ========================================================================== ============= ======================

After a nested opener the groups of cycles *a* + 1 and *a* + 2 are still renamed. Retire is blocked only while ``dec_ready`` is low for a flush (cycles *f* + 1 to *f* + 9), so after ``ERR_RETIRE`` ``dec_ready`` stays low past the copy, except that a retire in cycle *f* + 9 lets one group in at *f* + 10. A group accepted in cycle *c* + 1 takes up the credit of cycle *c*, and no bit is then set.

The credit check is that of release 1.3. It compares the count with ``DSP_CREDITS``, so a credit that dispatch does not owe is found only once the returns outnumber the groups outstanding. In traffic that can be at the drain, and renaming stops there.

Wakeups, retires, flushes, restore copies, credits and APB accesses go on during the stop, and map and FREE reads return the state as it then stands. A flush does not end the stop.

The bits stay set until ``ERR_CLEAR`` is set or the core is reset, and once all three are clear ``dec_ready`` follows its usual rule again. The bits clear one cycle after ``ERR_CLEAR`` reaches the core, so ``dec_ready`` can rise up to five ``clk`` cycles after the ``apb_pclk`` edge that completes the write of ``ERR_CLEAR``, one cycle later than after a change of ``HOLD``.

* With ``ERR_CLEAR`` held at 1 the bits are never set and renaming goes on through a fault.
* Under ``HOLD`` a fault sets its bit as usual, and ``dec_ready`` rises once ``HOLD`` and the bits are all clear.
* A core reset alone clears the bits, and ``dec_ready`` rises as after any reset.
* An APB reset alone returns ``ERR_CLEAR`` to 0 and changes neither the bits nor the stop.

A release 1.3 block sets the same bits at the same cycles but renames on after a fault.

Reset
-----

Both clocks run during a reset, and ``rst_n`` and ``apb_presetn`` are each held low for at least four ``apb_pclk`` periods.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer. While the core is in reset ``dec_ready`` and ``dsp_valid`` are low, also between clock edges after ``rst_n`` falls. The wakeup, retire, flush and credit inputs are still taken at the first three ``clk`` edges after ``rst_n`` falls and are ignored from the fourth until the reset ends, and at that fourth edge the reset undoes what they did, error bits included. The back end must present none of them after ``rst_n`` rises until ``dec_ready`` has risen. Every map, ready bit, free list, the retirement map, the credit counter, the conditional block state and the error bits return to their reset values. Unless ``HOLD`` is set, ``dec_ready`` rises within 8 cycles after ``rst_n`` rises, when the last tile has left reset, and a group offered in the first cycle that ``dec_ready`` is high is accepted and renamed against the reset state. A core reset leaves the APB registers (``CTRL``) unchanged.

``apb_presetn`` is asserted asynchronously and released through a two-flop synchronizer on ``apb_pclk``. An APB reset alone leaves renaming running. ``CTRL`` returns to 0, and ``HOLD`` reaches the core as a cleared bit at most four ``clk`` cycles after the first ``apb_pclk`` edge after ``apb_presetn`` falls.

APB registers
-------------

==================== ====== ====== ==================================================
Address              Name   Access Contents
==================== ====== ====== ==================================================
``0x0000``           CTRL   RW     bit 0 ``HOLD``: ``dec_ready`` is held low. Bit 1 ``ERR_CLEAR``: the error bits are held clear. Other bits read 0.
``0x0004``           STATUS RO     bit 0 ``CORE_RESET``: the core is in reset, set within three ``clk`` cycles after ``rst_n`` falls and cleared within six after it rises. Bit 4 ``ERR_OPEN``, bit 5 ``ERR_RETIRE``, bit 6 ``ERR_CREDIT``. Other bits read 0.
``0x1000`` + 512 *t* MAP    RO     word *e* (0 to 64) at offset 4 *e*: entry *e* of the map of lane *t* (0 to 7), or of the retirement map for *t* = 8, in bits 7 to 0. Other bits read 0.
``0x2200`` + 4 *c*   FREE   RO     since release 1.1. Word *c* (0 to 2) of table 9 of the map window: the free count of the integer (0), vector (1) or flags (2) list, in bits 7 to 0. Other bits read 0.
==================== ====== ====== ==================================================

An access completes with ``apb_pslverr`` high and ``apb_prdata`` of 0 when it writes a read-only register, or when it reads or writes an address that the table does not name (including entries above 64 of a map, words above 2 of table 9 and tables above 9). ``apb_pready`` is high only in the cycle in which an access completes. ``apb_prdata`` and ``apb_pslverr`` are 0 except in the cycle in which an access completes (``apb_psel``, ``apb_penable`` and ``apb_pready`` high), and ``apb_prdata`` is 0 in every write. An access other than a map or FREE read completes within two ``apb_pclk`` cycles of the later of its access phase and the release of the APB reset by its synchronizer, at the second ``apb_pclk`` edge after ``apb_presetn`` rises, and a map read within 32.

The error bits are set in the core clock domain and stay set until ``ERR_CLEAR`` is set or the core is reset. They reach STATUS through synchronizers. A STATUS read shows each bit as it stood at some moment from 30 ns before its setup phase to its completion. ``HOLD`` and ``ERR_CLEAR`` reach the core through synchronizers, and a change takes effect on ``dec_ready`` (``HOLD``) and on the error bits (``ERR_CLEAR``) at most four ``clk`` cycles after the ``apb_pclk`` edge that completes the write.

A map read is core state. It crosses to the core clock as a request and acknowledge pair with the address held stable, and it has wait states (``apb_pready`` low) until the data is back. The value returned is the entry as it stood in one cycle between the start of the access and its completion, so its order against renaming, retire and a restore copy is free. A map read whose access phase starts while the core is in reset, or within three ``apb_pclk`` cycles after the synchronized core reset ends, completes with ``apb_pslverr``, unless the APB reset is released by its synchronizer no earlier than the synchronized core reset ends. Seen at the ports, where ``apb_presetn`` rose at least 20 ns before ``rst_n``, a map read whose access phase starts while ``rst_n`` is low or less than 40 ns after it rises completes with ``apb_pslverr``. One whose access phase starts 80 ns or more after ``rst_n`` rises completes with the entry's value, and any other, such as a read after a power-on that releases both resets together, may complete either way. A map read that is waiting when ``rst_n`` falls completes either with the entry's value or with ``apb_pslverr``, and never hangs. CTRL and STATUS can be read and written at any time outside an APB reset.

Since release 1.1 a FREE read follows every rule of this section for a map read, with the count in place of the entry. The integer, vector and flags counts are 160, 160 and 71 after a core reset and never exceed those values. A release 1.0 block names no table 9, so it answers every FREE read with ``apb_pslverr``.

``apb_pready`` is low from the moment ``apb_presetn`` falls, also between clock edges, until the synchronizer has released the reset. An access that is already in its access phase when the reset ends is then served, without a new setup phase, so it is neither lost nor left hanging.

Lane tile
---------

The top drives each tile from its spine registers, and the tile is timed as its own block. Tile *t* holds the map and ready table copy for lane *t*.

=================== ===== ========= ==================================================
Port                Width Direction Meaning
=================== ===== ========= ==================================================
``clk``             1     in        core clock
``rst``             1     in        synchronous reset from the top's reset pipeline
``lane_id``         3     in        tied to the tile's lane number
``op_src_class``    3     in        own lane's source classes (IN register)
``op_src_index``    15    in        own lane's source registers
``op_dst_class``    1     in        own lane's destination class
``op_dst_index``    5     in        own lane's destination register
``bc_dst_valid``    8     in        lane writes a register (valid lanes only)
``bc_dst_class``    8     in        its class
``bc_dst_index``    40    in        its logical register
``bc_dst_tag``      64    in        its new tag
``bc_flags_valid``  8     in        lane writes the flags
``bc_flags_tag``    64    in        its new flags tag
``wk_*``            152   in        wakeups, registered once in the top
``rs_valid``        1     in        restore beat
``rs_beat``         3     in        beat number *b*: entries 8 *b* to 8 *b* + 7, and the flags entry in beat 0
``rs_tag``          64    in        the beat's eight tags
``rs_flags_tag``    8     in        flags tag of beat 0
``ro_index``        7     in        map entry to read out
``ro_data``         8     out       the entry, combinational
``opd_src_tag``     24    out       the three sources, from the RN register
``opd_src_ready``   3     out       their ready bits, with the wakeups of this cycle applied
``opd_flags_tag``   8     out       flags operand
``opd_flags_ready`` 1     out       its ready bit
``opd_old_tag``     8     out       old destination
``opd_old_ready``   1     out       its ready bit
``scan_en``         1     in        scan shift enable, also the clock gates' test enable
``scan_in``         2     in        chain inputs
``scan_out``        2     out       chain outputs
=================== ===== ========= ==================================================

In the cycle after a group enters the IN register (its cycle 1), the top drives ``op_*`` and ``bc_*`` from IN and the head windows, and the tile looks up the operands, applies the in-group bypass over lanes below ``lane_id``, reads its ready table and snoops ``wk_*``. At the end of that cycle it writes all eight lanes' mappings into its map, clears the new tags' ready bits and loads RN. In the next cycle it snoops ``wk_*`` again and drives ``opd_*`` to the top's OUT register. A restore beat is written at the end of the cycle in which ``rs_valid`` is high, and it never meets a group's write.
