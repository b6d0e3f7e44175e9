Port budgets in the strip's flow view: the outputs' reference correction
=======================================================================

Sign-off put the strip's worst setup at +11.1 ps on ``meta_data[108]``
(run T17), while the flow's view after the trim read +44.6 ps for the
whole strip. ``make port-view`` (``flow/scripts/port_view.tcl``) loads
T17's trimmed database with the extraction that the trim used and both
corners, as the flow's repairs load them, and reports port paths; the
sign-off figures are T17's (``timing/func/SS`` and ``timing/func/FF`` of
its ``signoff run``). The probe ran once with the constraints of
``b3c5f87`` and once with the change below.

Cause
-----

With both corners loaded, the constraints count each port budget from the
register nearest the mean clock arrival (``-reference_pin``), here
``u_coalescer/entry_data[212]``. The timer takes that register's late
arrival for every setup check and its early arrival for every hold check,
on an input's outside launch and on an output's outside capture alike.
The values took the derate back out with the sign that is right for an
input (``-5%`` of the slow mean on the setup side, ``+5%`` of the fast mean
on the hold side) and gave outputs the same values. For an output the
sign is the other one, so each output's setup was read about 104 ps easier
than sign-off (twice 52.1 ps) and its hold about 70 ps easier (twice
35.1 ps). The reference register also stands 17 ps late at the slow corner
and 10 ps early at the fast one against the mean, which the fixed 5% did
not take back; that moved inputs too.

The constraints now take the reference register's own late arrival at the
slow corner and early arrival at the fast one against the mean there, with
one sign for inputs and the other for outputs. The one-corner branch that
sign-off and flat timing read is unchanged.

Slack in ps, T17's trimmed database (func mode; setup at the slow corner,
hold at the fast corner; inputs into a slice keep the flow's 12 ps of
extra hold, by design):

.. list-table::
   :header-rows: 1

   * - port, check
     - flow view before
     - flow view now
     - sign-off (T17)
   * - ``meta_data[108]`` setup
     - +132.94
     - +11.13
     - +11.13
   * - ``meta_data[108]`` hold
     - +108.10
     - +27.61
     - +27.61
   * - ``cs_data[451]`` setup
     - +465.66
     - +343.86
     - +343.86
   * - ``cs_data[451]`` hold
     - +108.51
     - +28.02
     - +28.02
   * - ``rb_ready[3]`` setup / hold
     - +436.20 / +125.47
     - +314.39 / +44.98
     - +314.39 / +44.98
   * - ``hrdata[0]`` setup / hold (``hclk``)
     - +968.08 / +23.54
     - +947.59 / +11.89
     - +947.59 / +11.89
   * - ``hreadyout`` setup / hold (``hclk``)
     - +784.79 / +36.07
     - +764.30 / +24.41
     - +764.30 / +24.41
   * - ``meta_ready`` setup / hold
     - +64.38 / +26.25
     - +81.97 / +36.48
     - +81.97 / +36.48
   * - ``rb_data[40]`` setup / hold
     - +148.63 / +44.78
     - +166.21 / +55.01
     - +166.21 / +67.01
   * - ``cs_ready[3]`` setup / hold
     - +103.73 / +28.48
     - +121.32 / +38.71
     - +121.32 / +50.71
   * - ``hwdata[0]`` setup / hold (``hclk``)
     - +879.51 / +52.99
     - +884.15 / +55.08
     - +884.15 / +55.08
   * - worst setup / worst hold of the strip
     - +44.58 / +2.03
     - +11.13 / +2.47
     - +11.13 / +2.47

With the change the flow's view equals sign-off's on every port path read
here, to the hundredth of a picosecond, and its worst setup and hold are
sign-off's. The values of the core clock were input_max -52.1, input_min
+35.1 and the same for outputs before; they are now input_max -69.7,
input_min +45.4, output_max +69.7 and output_min -45.4.

The trim no longer adds its own hold budget for the outputs that start in
a slice, which it had counted from the fast mean for this reason; it keeps
their 12 ps of extra hold. The strip has not yet been laid out with the
change, so whether the flow now repairs ``meta_data`` to its 27 ps setup
margin at global route is open until the next strip run.
