.. ============================================================================
.. internal.rst : unit boundaries and stream conventions
.. ============================================================================

Unit boundaries
===============

Units pass data as streams with a valid and ready pair. A transfer happens on
a clock edge where both are high. A unit never lowers valid or changes data
while valid is high and ready is low. Ports named below are the unit's; the
prefix names the stream. All streams below are in the dp domain (90 MHz)
unless stated.

Burst descriptor
----------------

The descriptor is latched by the burst timing unit when the first echo of a
burst is committed and travels with the burst. It is a packed structure
``burst_desc_t`` (rtl/tw_pkg.sv).

.. list-table:: Burst descriptor fields
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - subswath
     - 2
     - 0 to 3
   * - burst_number
     - 12
     - from the link header
   * - echoes
     - 9
     - N, 64 to 256
   * - log2_fft
     - 4
     - L, 6 to 8
   * - first_echo_number
     - 32
     - n_first, echo number of echo index 0
   * - centre_echo_number
     - 32
     - n_c
   * - walk_columns
     - 16
     - D_b, signed
   * - walk
     - 32
     - w, signed, 2^-28 bins per echo
   * - reference_echo
     - 32
     - n_ref
   * - geometry_version
     - 8
     - version of the active geometry set
   * - chain_epoch
     - 8
     - incremented at each chain rejoin; rows of an older epoch are dropped

Echo stream (link receiver to range compressor)
-----------------------------------------------

Only echoes whose CRC passed are committed. A failed echo is reported on
``echo_fail`` (one pulse, with the last good header's subswath and burst) and
never enters the stream.

.. list-table:: Echo stream
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - echo_valid, echo_ready
     - 1, 1
     - handshake
   * - echo_data
     - 32
     - I in bits 31:16, Q in bits 15:0
   * - echo_first, echo_last
     - 1, 1
     - sample 0 and sample 3,583 of the echo
   * - echo_header
     - 64
     - header words 0 to 3, word 0 in bits 63:48, valid with echo_first

Range bin stream (range compressor to corner turn)
--------------------------------------------------

.. list-table:: Range bin stream
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - bin_valid, bin_ready
     - 1, 1
     - handshake; the compressor stalls its pipeline while ready is low
   * - bin_data
     - 36
     - I in bits 35:18, Q in bits 17:0
   * - bin_index
     - 12
     - range bin, 0 to 3,071, in natural order
   * - bin_echo_index
     - 9
     - echo index within the burst
   * - bin_burst_tag
     - 4
     - ring slot of the burst (see corner turn)
   * - bin_last
     - 1
     - bin 3,071 of the echo

Column stream (corner turn to focuser)
--------------------------------------

.. list-table:: Column stream
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - column_valid, column_ready
     - 1, 1
     - handshake, one echo sample per transfer
   * - column_data
     - 36
     - I in bits 35:18, Q in bits 17:0, zero for a replaced or missing echo
   * - column_index
     - 12
     - range bin of the column
   * - column_echo_index
     - 9
     - n, delivered in increasing order within a column
   * - column_first, column_last
     - 1, 1
     - first and last sample of the column
   * - column_burst_tag
     - 4
     - ring slot; the descriptor is read from the corner turn's table

Pixel update stream (focuser to mosaic)
---------------------------------------

.. list-table:: Pixel update stream
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - update_valid, update_ready
     - 1, 1
     - handshake
   * - update_power
     - 36
     - pw of section "Detection and update"
   * - update_line
     - 32
     - grid line j
   * - update_column
     - 12
     - output column, 0 to 3,071
   * - update_subswath
     - 2
     - subswath

SRAM request port (corner turn and mosaic to SRAM controller)
-------------------------------------------------------------

The controller has three request queues (row write, column read, mosaic)
with the same port shape. Requests and read data are in the dp domain; the
controller crosses them to the sram domain.

.. list-table:: SRAM request port
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - request_valid, request_ready
     - 1, 1
     - handshake
   * - request_write
     - 1
     - write when high
   * - request_address
     - 21
     - word address
   * - request_data
     - 36
     - write data
   * - request_tag
     - 8
     - returned with read data
   * - response_valid
     - 1
     - read data valid, in request order per queue; no back-pressure
   * - response_data, response_tag
     - 36, 8
     - read data and its tag

Register bus
------------

The Ethernet block is the only master. The bus is in the dp domain.

.. list-table:: Register bus
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - register_request
     - 1
     - one-cycle request
   * - register_write
     - 1
     - write when high
   * - register_address
     - 24
     - 32-bit word address
   * - register_write_data
     - 32
     - write data
   * - register_done
     - 1
     - one-cycle completion, at least one cycle after the request
   * - register_read_data
     - 32
     - valid with register_done
   * - register_error
     - 1
     - valid with register_done; refused write or unmapped address

Image line stream (mosaic to packetizer)
----------------------------------------

.. list-table:: Image line stream
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - line_valid, line_ready
     - 1, 1
     - handshake
   * - line_data
     - 8
     - pixel code
   * - line_first, line_last
     - 1, 1
     - column 0 and column 3,071
   * - line_header
     - 128
     - line header of section "Image lines", valid with line_first
