Partition: SRAM orientation and the SRAM clock
=============================================

The five ``fakeram_256x128`` macros of ``tse_bank`` stand in one row along
the north edge, each with its pins on the west edge facing a channel. In R0
the read data pins sit at the south end of that edge, next to the logic,
and the clock, address and enable pins at the north end, 80 um up the
channel. Flipped (MX), the order is reversed. We ran the same RTL through
placement and the trial clock tree both ways, with four threads, to see
which the SRAM clock and the key SRAM address path prefer.

The trial tree leaves the SRAM clock pins off the tree builder and then
feeds each from the register tree, through a buffer of its own, at the net
whose arrival puts the pin 40 ps ahead of the flops' mean at SS. In R0 even
the root net of the tree was too late, because the buffer then drives a
wire of about 90 um up the channel to the pin::

    u_store.g_key\[0\].u_key_sram.u_macro through sram_clock_buffer_0 from clknet_0_clk
    ss SRAM u_store.g_key\[0\].u_key_sram.u_macro insertion 250.2 ps, +24.3 ps against the flops' mean
    ff SRAM u_store.g_key\[0\].u_key_sram.u_macro insertion 204.2 ps, +69.5 ps against the flops' mean

In MX the clock pin is a few microns from the logic, and every SRAM came
within 16 ps of its target at SS.

.. list-table:: SRAM orientation, same RTL and settings
   :header-rows: 1

   * - figure
     - R0
     - MX
   * - setup WNS / TNS at SS after placement (ps)
     - -98.3 / -1,464
     - -52.2 / -341
   * - SRAM clock against the flops' mean at SS (ps)
     - -35 to +24
     - -56 to -40
   * - SRAM clock against the flops' mean at FF (ps)
     - +12 to +70
     - -16 to -9
   * - hold WNS at FF after the tree, before repair (ps)
     - -48.1
     - -19.3
   * - global route overflow after placement
     - 0
     - 0

The settings now place the SRAMs in MX. The read data then leaves from the
north end of each pin edge, and the key to meta SRAM path still closed at
placement (15.6 ps of slack at SS with ideal clocks), with repair buffers
in the channels.

At FF the lead is only 9 to 16 ps, against 40 ps at SS, because buffered
wire and lightly loaded buffers scale differently between the corners. Hold
at the SRAM inputs at FF therefore still needs repair buffers.

What was not checked
--------------------

Both runs stop at the trial clock tree, without timing repair after it and
without routing. Clock arrivals rest on estimated wires, with clock nets
taken on M5.
