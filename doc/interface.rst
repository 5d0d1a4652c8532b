Chuuk-PSW interface
===================

This manual gives every port and register of the two levels, and the outcome
wherever two requests can meet on one address or resource. Times are counted
in cycles of the clock named for each port.

Ports of psw_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``rxN_clk`` (N = 0 to 3)
     - in
     - 1
     - 
     - south
     - recovered clock of link N
   * - ``rxN_rst_n``
     - in
     - 1
     - async
     - south
     - reset of link N's rx domain, active low
   * - ``rxN_data``
     - in
     - 128
     - ``rxN_clk``
     - south
     - scrambled PHY word, bit 127 sent first
   * - ``rxN_lock``
     - in
     - 2
     - ``rxN_clk``
     - south
     - lane lock, bit 0 for ``rxN_data[63:0]``
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``out_data``
     - out
     - 512
     - ``core_clk``
     - north
     - payload of the output cell, byte 0 in bits 511 to 504
   * - ``out_slot``
     - out
     - 7
     - ``core_clk``
     - north
     - slot of the output cell
   * - ``out_rate_adj``
     - out
     - 16
     - ``core_clk``
     - north
     - slot's rate adjustment, two's complement, LSB 2^-24 of a cell per turn
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - an output cell is presented
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - the mapper takes the cell in this cycle if ``out_valid`` is high
   * - ``plane_fault``
     - in
     - 2
     - ``core_clk``
     - west
     - bit 0 plane A, bit 1 plane B, active high
   * - ``tod``
     - in
     - 32
     - ``core_clk``
     - west
     - fabric time of day in ns
   * - ``reg_clk``
     - in
     - 1
     - 
     - east
     - register port clock, 250 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - east
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - east
     - access request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - east
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - east
     - byte address, bits 1 and 0 ignored, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - east
     - write data, held with ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - east
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - east
     - the access is done, falls after ``reg_req`` falls
   * - ``scan_clk``
     - in
     - 1
     - 
     - east
     - scan clock, 100 MHz, shift mode only
   * - ``scan_mode``
     - in
     - 1
     - static
     - east
     - selects ``scan_clk`` on every tree and holds the reset synchronizers inactive
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - east
     - shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - east
     - chain inputs, bits 4N to 4N+3 for link N, bits 16 to 19 for the top
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - east
     - chain outputs, tied low in the RTL

Ports of psw_link
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``rx_clk``
     - in
     - 1
     - 
     - south
     - recovered clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - south
     - rx domain reset, active low
   * - ``rx_data``
     - in
     - 128
     - ``rx_clk``
     - south
     - scrambled PHY word
   * - ``rx_lock``
     - in
     - 2
     - ``rx_clk``
     - south
     - lane lock
   * - ``core_clk``
     - in
     - 1
     - 
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - ``tod``
     - in
     - 32
     - ``core_clk``
     - north
     - time of day from the top's pipeline
   * - ``cell_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - the holding register holds a cell
   * - ``cell_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - the top takes the cell in this cycle if ``cell_valid`` is high
   * - ``cell_payload``
     - out
     - 512
     - ``core_clk``
     - north
     - payload, byte 0 in bits 511 to 504
   * - ``cell_slot``
     - out
     - 7
     - ``core_clk``
     - north
     - slot number
   * - ``cell_seq``
     - out
     - 16
     - ``core_clk``
     - north
     - sequence number
   * - ``cell_send_time``
     - out
     - 32
     - ``core_clk``
     - north
     - send time from the header
   * - ``cell_arrival_time``
     - out
     - 32
     - ``core_clk``
     - north
     - ``tod`` when the cell's last word was read
   * - ``link_fault``
     - out
     - 1
     - ``core_clk``
     - north
     - link fault
   * - ``link_sync``
     - out
     - 1
     - ``core_clk``
     - north
     - the delineator is in SYNC
   * - ``bad_crc_pulse``
     - out
     - 1
     - ``core_clk``
     - north
     - one cycle for each cell dropped for its CRC
   * - ``drop_pulse``
     - out
     - 1
     - ``core_clk``
     - north
     - one cycle for each cell dropped incomplete
   * - ``overflow_pulse``
     - out
     - 1
     - ``core_clk``
     - north
     - one cycle for each cell cut short by a full FIFO
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - holds the reset synchronizers inactive
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north
     - shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - north
     - chain outputs, tied low in the RTL

The partition's parameter ``FIFO_DEPTH`` sets the FIFO's entries (8 to 14,
even). The top sets it once for all four copies.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high after a read. The host then lowers ``reg_req``, and ``reg_ack`` falls in
a later cycle. A new request may be raised once ``reg_ack`` is low. Accesses
are carried into the core domain and answered from there. While the core or
the reg domain is in reset, or the core's initialization sweep is running,
``reg_ack`` stays low and a request waits. A core reset lowers ``reg_ack`` at
the next ``reg_clk`` edge, also while ``reg_req`` is still high, and the access
counts as done. A write to a read-only register or to a reserved address is
acknowledged without waiting for a slot's turn, and ignored. A read of a
reserved address returns zero.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x50530001
   * - 0x004
     - ``STATUS``
     - RO
     - bits 3:0 ``link_fault``, bits 7:4 ``link_sync``, bits 9:8 registered ``plane_fault``, bit 10 initialization done
   * - 0x008
     - ``SLIPS``
     - RO
     - bits 15:0 slips, bits 31:16 plane switch events, both wrapping. A switch event is a slot moved at its turn, or every slot of a plane moved at once by the fault rule, counted once, and only if a slot moved. A turn's move and a fault rule's move in one cycle count as one event.
   * - 0x010 + 4N
     - ``LINK_ERRORS``
     - RO
     - link N: bits 15:0 bad CRC cells, bits 31:16 dropped incomplete cells
   * - 0x020 + 4N
     - ``LINK_DROPS``
     - RO
     - link N: bits 15:0 FIFO overflows, bits 31:16 cells dropped by the window check (ahead of or behind the window, or behind the anchor of an acquisition)
   * - 0x400 + 8s
     - ``SLOT_CONFIG``
     - RW
     - slot s: bit 0 ``enable``, bits 2:1 ``target``, bits 10:3 ``slew_limit``, bits 22:11 ``rate_limit``
   * - 0x404 + 8s
     - ``SLOT_STATUS``
     - RO
     - slot s: bits 15:0 ``rate_adjust``, bit 16 active plane (0 A), bit 17 pending, bit 18 acquiring
   * - 0x800 + 8s
     - ``PLANE_A_LOW``
     - RO
     - bits 31:0 of plane A's state word of slot s
   * - 0x804 + 8s
     - ``PLANE_A_HIGH``
     - RO
     - bits 63:32 of plane A's state word of slot s
   * - 0xC00 + 8s
     - ``PLANE_B_LOW``
     - RO
     - bits 31:0 of plane B's state word of slot s
   * - 0xC04 + 8s
     - ``PLANE_B_HIGH``
     - RO
     - bits 63:32 of plane B's state word of slot s

Bits that the map does not name read as zero and are ignored on a write.
All counters are 16 bits and wrap. They are cleared by the core reset only.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A register access to ``SLOT_CONFIG`` or ``SLOT_STATUS`` of slot s, and the calendar's turn of slot s
     - The access is merged into slot s's next turn, which is at most 384 core
       cycles away. A write takes effect in that turn, and a read returns the
       values that the turn read. Enabling a disabled slot starts its
       acquisition. Disabling a slot stops its playout at that turn.
   * - A register read of a plane state word, and the arrivals and turns that use the plane state read port
     - The read uses the first phase whose plane state read is not used by an
       arrival or a turn. It returns the memory's word, which may lag the
       pipeline's newest value by the pipeline's depth.
   * - Two links of one plane delivering cells of one slot
     - Each is handled in its own phase. The second link's update follows the
       first link's, and both cells are written if both are in the window.
   * - ``out_ready`` rising in the cycle of a plane-fault re-read
     - If the waiting cell is taken (``out_valid`` and ``out_ready`` high at a
       clock edge) before the re-read loads, the re-read is cancelled and the
       taken cell is retired. Otherwise the re-read replaces the waiting cell.
   * - A register access in the first cycle after ``reg_rst_n`` is released
     - It is accepted and answered normally once the core side of the crossing
       has left reset. No acknowledge of an access from before the reset is
       seen.
   * - A register access in the first cycle after ``core_rst_n`` is released
     - It waits until the initialization sweep has finished, then completes.
   * - A cell offered by a partition in the first cycle after ``core_rst_n`` or ``rxN_rst_n`` is released
     - ``cell_ready`` is low until the sweep has finished, so no cell is taken
       before then. After an rx reset, the partition offers no cell until it is
       in SYNC again.
