Transpose read depth on a netlist with an extra register
========================================================

The check walks the register graph of the synthesized netlist from every
``u_mem_tb*/addr0_q`` bit, through the macro (address to read data counts as
one stage), to the first register in ``u_fft``, and reports the fewest
register stages for each address bit. The specification allows 4.

We ran it on a netlist of the current RTL (a synthesis run made only for this
test, in build/checks/synth), and on a copy in which
``tests/faults/make_faults.py extra-stage`` put one more flop behind each of
the 32 read capture registers ``u_mem_tb0/dout0_q``.

::

   u_mem_tb0: 8 address bits, 5 to 5 register stages
   u_mem_tb1: 8 address bits, 4 to 4 register stages
   u_mem_tb2: 8 address bits, 4 to 4 register stages
   u_mem_tb3: 8 address bits, 4 to 4 register stages
   longest: u_mem_tb0/addr0_q[0]$_DFFE_PP_ -> u_mem_tb0/u_macro -> u_mem_tb0/dout0_q[31]$_DFFE_PP_ -> u_mem_tb0/dout0_extra_q[31] -> u_seq/u_source/fft_in_re[15]$_DFF_P_ -> u_fft/x_re_q[15]$_DFF_P_
   FAIL transpose read: 5 register stages from column address to FFT input (limit 4), 0 errors

========================= ========== ============ ======
Netlist                   tb0 stages tb1 to tb3   Result
========================= ========== ============ ======
current RTL               4          4            PASS
extra register behind tb0 5          4            FAIL
========================= ========== ============ ======

On the current RTL the path is the column address register, the macro's
address latch, the read capture register, the FFT input register of the
sequencer's source (``fft_in_re``, which holds the bank select's output) and
``u_fft/x_re_q``. A truncated netlist and a netlist with a pin that its cell
lacks both failed with a parse error, as they should. The check has not yet
run on build/albatross/synth.v, which the flow had not written.
