Port budgets before revision
============================

The partition is closed once against one budget for every port and placed
unchanged eight times, so the budget must hold in all eight contexts along
the band. The first budget gives 70% of the 1.0 ns period to the outside.
In the functional mode every partition input has an input delay of at most
700 ps and every output an output delay of at most 700 ps, both at least
0 ps, counted from the mean clock arrival at the partition's registers. In
the shift mode the budget is 7,000 ps of the 10 ns period. This record sets
that budget beside the slack that flat timing finds through each port. The
budget is not revised here.

Run
---

The figures come from ``make flat-timing`` on the partition built by
``make final-chan`` and the top built by ``make final-top`` in the same
tree, with the partition's pins on the interleaved M3 and M5 grid and a top
that routed with no violation. The flat timing script reads the top's final
netlist and parasitics, gives each of the eight instances the partition's
final netlist and parasitics, and times each mode at SS and FF with the
top's constraints, propagated clocks and 5% OCV. Its reports are
``flat_timing.rpt`` (each instance), ``flat_ports_func.rpt`` (each port over
all eight) and ``flat_port_instances_func.rpt`` (each port in each
instance) in the top's report folder. All slacks below are in ps.

Worst slack of each instance
----------------------------

These are the worst paths that start or end inside an instance, so they
include the partition's own paths. In the functional mode those internal
paths set every figure, and all eight instances read alike.

.. table:: Worst slack of each instance (ps)

   ======  ========  ========  ========  =======  =======
   mode    instance  setup SS  setup FF  hold SS  hold FF
   ======  ========  ========  ========  =======  =======
   func    u_chan0   29.3      470.1     30.0     9.2
   func    u_chan1   29.3      470.1     30.0     9.2
   func    u_chan2   29.3      470.1     30.0     9.2
   func    u_chan3   29.3      470.1     30.0     9.2
   func    u_chan4   29.3      470.1     30.0     9.2
   func    u_chan5   29.3      470.1     30.0     9.2
   func    u_chan6   29.3      470.1     30.0     9.2
   func    u_chan7   29.3      470.1     30.0     9.2
   shift   u_chan0   6631.6    6806.3    30.0     9.2
   shift   u_chan1   6450.6    6707.5    30.0     9.2
   shift   u_chan2   6320.0    6640.4    30.0     9.2
   shift   u_chan3   6344.8    6640.3    30.0     9.2
   shift   u_chan4   6645.0    6811.9    30.0     9.2
   shift   u_chan5   6354.6    6664.4    30.0     9.2
   shift   u_chan6   6325.6    6647.1    30.0     9.2
   shift   u_chan7   6300.9    6627.5    30.0     9.2
   ======  ========  ========  ========  =======  =======

Ports in the functional mode
----------------------------

Each row is a port or bus, with the worst slack over its bits in each
instance (columns 0 to 7 are ``u_chan0`` to ``u_chan7``) and the worst over
all eight. Setup is at SS against the 700 ps maximum delay, and hold is at
FF against the 0 ps minimum delay. A dash marks a port without a timed path.

.. table:: Setup slack through each port at SS, first budget (ps)

   ================  ====  ==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
   port              bits  budget      worst  0      1      2      3      4      5      6      7
   ================  ====  ==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
   ``chip_valid``    1     input 700   430.2  436.2  589.6  623.7  611.3  430.2  592.8  622.6  597.6
   ``chip_i``        8     input 700   335.1  424.1  548.1  589.0  335.1  423.5  547.3  568.6  335.4
   ``chip_q``        8     input 700   360.8  361.1  560.0  567.4  396.0  360.8  558.9  562.8  396.3
   ``frame_start``   1     input 700   546.7  546.7  635.9  614.3  634.5  552.0  633.8  624.4  618.8
   ``frame_number``  16    input 700   322.1  340.2  596.7  562.1  322.1  340.4  587.0  562.2  322.5
   ``rst_n``         1     input 700   329.5  438.1  585.5  641.4  599.4  329.5  599.4  634.2  574.4
   ``reg_write``     1     input 700   326.3  408.6  518.3  616.6  620.7  326.3  597.9  643.0  601.8
   ``reg_read``      1     input 700   475.8  475.8  592.8  595.9  616.1  500.1  596.9  624.7  623.0
   ``reg_addr``      6     input 700   524.9  524.9  596.5  597.0  588.6  525.5  597.8  598.9  598.6
   ``reg_wdata``     32    input 700   495.8  495.8  573.9  575.1  561.4  496.3  587.4  576.0  590.4
   ``reg_rdata``     32    output 700  438.0  557.5  438.7  438.0  652.6  556.1  447.3  444.1  647.2
   ``scan_en``       1     input 700   \-     \-     \-     \-     \-     \-     \-     \-     \-
   ``scan_in``       2     input 700   200.9  531.6  364.0  227.0  244.8  545.0  315.8  233.3  200.9
   ``scan_out``      2     output 700  220.0  575.0  350.6  220.0  259.1  570.8  254.6  225.6  237.3
   ``dec_ready``     1     input 700   281.3  444.9  554.4  605.5  451.5  281.3  548.8  558.5  408.9
   ``dec_valid``     1     output 700  191.2  232.0  191.2  377.5  226.9  195.4  271.3  378.7  234.8
   ``dec_last``      1     output 700  379.9  428.8  555.8  728.5  560.7  379.9  563.1  694.2  482.3
   ``dec_data``      32    output 700  299.2  368.5  538.0  705.5  466.6  299.2  530.6  637.8  422.5
   ================  ====  ==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

.. table:: Hold slack through each port at FF, first budget (ps)

   ================  ====  ==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
   port              bits  budget      worst  0      1      2      3      4      5      6      7
   ================  ====  ==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
   ``chip_valid``    1     input 0     78.5   152.9  89.3   78.5   89.6   155.4  87.7   78.6   88.6
   ``chip_i``        8     input 0     71.8   115.4  77.4   71.8   131.4  116.3  77.9   72.9   132.0
   ``chip_q``        8     input 0     68.7   118.4  68.7   69.4   103.8  119.0  78.2   77.3   100.5
   ``frame_start``   1     input 0     70.6   104.3  70.6   82.7   80.8   102.1  71.3   78.4   79.7
   ``frame_number``  16    input 0     72.4   129.2  72.4   83.0   129.8  129.5  76.9   82.6   126.0
   ``rst_n``         1     input 0     73.9   153.9  105.2  73.9   97.5   196.3  98.7   75.5   100.6
   ``reg_write``     1     input 0     70.8   165.4  129.8  80.5   85.8   195.9  85.4   70.8   86.5
   ``reg_read``      1     input 0     76.8   132.3  87.2   87.8   86.9   122.5  85.5   76.8   78.5
   ``reg_addr``      6     input 0     77.7   103.0  78.8   80.7   88.4   102.1  78.4   79.6   77.7
   ``reg_wdata``     32    input 0     69.4   93.5   76.8   77.5   86.5   92.9   69.4   73.3   71.0
   ``reg_rdata``     32    output 0    39.0   54.5   40.7   46.7   47.3   57.2   39.0   48.1   42.5
   ``scan_en``       1     input 0     \-     \-     \-     \-     \-     \-     \-     \-     \-
   ``scan_in``       2     input 0     23.0   23.0   99.0   160.5  177.7  23.5   124.9  161.8  170.4
   ``scan_out``      2     output 0    53.1   53.3   141.7  200.5  222.7  53.1   148.1  199.1  229.8
   ``dec_ready``     1     input 0     83.1   142.6  106.8  83.1   133.7  199.9  108.7  98.2   154.2
   ``dec_valid``     1     output 0    50.7   133.8  71.3   50.7   131.7  146.7  76.2   73.8   125.5
   ``dec_last``      1     output 0    37.8   150.9  85.2   37.8   90.1   166.4  68.8   48.8   121.7
   ``dec_data``      32    output 0    38.3   111.2  64.9   38.3   80.5   128.0  43.6   45.3   101.7
   ================  ====  ==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

What it shows
-------------

Every timed port meets setup and hold in all eight contexts under the first
budget. The least setup slack is 191.2 ps on ``dec_valid`` in ``u_chan1``,
and the least hold slack is 23.0 ps on ``scan_in`` in ``u_chan0``, a scan
input that is idle in the functional mode. Among the functional ports the
least hold slack is 37.8 ps, on ``dec_last`` in ``u_chan2``.

The same port differs by up to about 400 ps of setup slack from one context
to another (``dec_data`` reads 299.2 ps in ``u_chan4`` and 705.5 ps in
``u_chan2``), because each position sees different band wires. The chip and
frame inputs are tightest in the two end columns (``u_chan0``, ``u_chan3``,
``u_chan4`` and ``u_chan7``), the register inputs and the reset in the west
column (``u_chan0`` and ``u_chan4``), and the decoder outputs in the two west
columns (``u_chan4``, ``u_chan0`` and ``u_chan1``). Hold is tightest on the
outputs, with 37.8 ps to 50.7 ps at worst on ``reg_rdata`` and ``dec_*``.

In the shift mode every functional port reads its functional setup slack
plus 9,000 ps and the same hold slack. The scan ports read 6,300.9 ps
(``scan_in``, ``u_chan7``) and 6,320.0 ps (``scan_out``, ``u_chan2``) of setup
against the 7,000 ps shift budget, and the same 23.0 ps and 53.1 ps of hold
as above. Setup at FF and hold at SS are in the reports and nowhere below
527.5 ps and 73.8 ps on any port.

Not checked
-----------

``scan_en`` has no timed path in either mode, because the constraints of
both levels hold it constant by case analysis. Bits 11, 15 and 24 to 31 of
``reg_wdata`` drive nothing inside the partition and have no path. The slack
is that of the whole path across both levels, so this record does not show
how much of each path lies outside the partition, nor whether that part
stays within 700 ps on its own. The revision needs that split.
