Hand-off views: load ranges of the inputs
==========================================

views-2 ran ``make views-final BUILD=/var/cache/fdeq-release3 THREADS=8`` on release-3's final
databases (runs/release_3.rst) from the working tree of this commit, at 22:23 to 22:32 UTC on
27 December 2026, after release-3's own views-final had read back 42 of 43 items. The manifest
carries ``ae25fb5-dirty``. ``make views-eco`` of commit 3f96442 followed on release-3's ECO
databases at 22:33 to 22:44 (THREADS=2). The views are not committed.

Cause of the miss
-----------------

release-3's final views missed the read-back of the worst input port's setup at SS by 0.2 ps
(3.20 ps against 3 ps). OpenSTA reports of ``err_data[85]`` from the database (sign-off SDC), from
the views' netlist (views SDC) and from the checker's wrapper around the views' Liberty showed the
difference in the delay of the clock port's driving cell on the capturing edge: the clock's load
is 1.860 to 2.492 fF (``report_net clk``: the root buffer's pin range 1.623 to 2.256 fF and
0.236 fF of wire), the database times the early capturing clock with the smaller end, and
write_timing_model gives the pin the larger end alone, so the wrapper's ``clk`` came 2.0 ps late:

.. code-block:: text

                                         clk (in)   cap        delay
   database, capturing edge                         1.880 fF   6.647 ps
   wrapper, Liberty as written                      2.492 fF   8.672 ps   slack +33.13 ps
   wrapper, Liberty with the load range             1.860 fF   6.471 ps   slack +30.93 ps

The views' timing session now writes each input's load range (``report_net``) and the derating
step puts it into each input pin as ``rise_capacitance_range`` and ``fall_capacitance_range``. It
stops on an input of the model without a range, a range without an input, a largest load that
differs from the model's capacitance by more than 0.001 fF, or a line it does not understand; in
this work it stopped on the supply pins, which the model writes as inputs (now named), and on
inputs without a load (ranges of zero, now read).

Read-back
---------

.. code-block:: text

   corner  check  ports               database, sign-off SDC            netlist, views SDC              wrapper, Liberty  difference
   slow    setup  inputs         +29.92 err_data[85]           +31.25 err_data[85]           +30.93 err_data[85]                1.33
   slow    setup  outputs       +267.12 scan_out[14]          +265.79 scan_out[14]          +265.81 scan_out[14]                1.33
   fast    hold   inputs          +9.92 scan_in[6]             +10.20 scan_in[6]             +10.03 scan_in[6]                  0.28
   fast    hold   outputs        +41.57 prdata[7]              +41.58 prdata[7]              +41.76 prdata[7]                   0.19
   PASS views_check /var/cache/fdeq-release3/views/final: 0 of 43 items failed

The largest difference of a single port between the Liberty and the database, over every timed
port, fell from 3.56 ps (``scan_in[2]``, SS setup) to 1.39 ps (``out_valid``, SS setup). The ECO
set, which read back 43 of 43 in release-3 within 1.22 ps, reads back 43 of 43 within 1.02 ps:

.. code-block:: text

   slow    setup  inputs         +30.36 err_data[85]           +29.68 err_data[85]           +29.38 err_data[85]                0.98
   slow    setup  outputs       +218.36 scan_out[12]          +219.05 scan_out[12]          +219.05 scan_out[12]                0.69
   fast    hold   inputs         +12.63 scan_in[1]             +11.77 scan_in[1]             +11.61 scan_in[1]                  1.02
   fast    hold   outputs        +42.01 prdata[7]              +42.02 prdata[7]              +42.22 prdata[7]                   0.20
   PASS views_check /var/cache/fdeq-release3/views/eco: 0 of 43 items failed

The 1.33 ps left on the final set's inputs lies between the database and the views' netlist with the views
SDC (the resolved reference arrival), not in the Liberty; it was not traced further.
