Port budgets before revision
============================

The partition is closed once against one budget for every port and placed
unchanged eight times, so the budget must hold in all eight contexts along
the band. The first budget gave the outside 70% of the period: in the
functional mode an input delay and an output delay of at most 700 ps and at
least 0 ps on every port, counted from the mean clock arrival at the
partition's registers, and 7,000 ps of the 10 ns period in the shift mode.
This record gives, for every port, the outside part of its paths and the
slack through it in all eight instances, from which the budget is revised
once. An earlier version of this record was made on a build before the
grid and outline changes and is replaced by this one.

Run
---

The pair of layouts was built by ``make final-chan final-top handoff`` at
commit ``b94457a`` (the 12-lane RTL without unused stream registers, the
frozen outline of 141.264 x 100.980 um, the grid with single-row SRAM bar
vias and straight pin exits), and timed by ``make flat-timing`` with the
flat timing script of commit ``baeb6f7``. The script reads the top's final
netlist and parasitics, gives each of the eight instances the partition's
hand-off netlist and parasitics, and times each mode at SS and FF with the
top's constraints, propagated clocks and 5% OCV. For every port, instance
and corner it reports the outside part against that instance's own mean
clock arrival at its rising-edge registers: an input's arrival at the pin,
an output's period less setup uncertainty less its required time at the pin
(on the hold side, the earliest arrival, and the mean arrival plus hold
uncertainty less the hold required time). The tables below were generated
by ``scripts/budget_record.py --margin 30`` from the two modes' reports
(``flat_port_budget_func.rpt`` and ``flat_port_budget_shift.rpt``). All
figures are in ps.

Worst slack of each instance
----------------------------

These are the worst paths that start or end inside an instance. In the
functional mode the partition's own paths set them, and all eight read
alike.

.. table:: Worst slack of each instance (ps)

   ======  ========  ========  ========  =======  =======
   mode    instance  setup SS  setup FF  hold SS  hold FF
   ======  ========  ========  ========  =======  =======
   func    u_chan0   25.8      440.5     23.0     9.6    
   func    u_chan1   25.8      440.5     23.0     9.6    
   func    u_chan2   25.8      440.5     23.0     9.6    
   func    u_chan3   25.8      440.5     23.0     9.6    
   func    u_chan4   25.8      440.5     23.0     9.6    
   func    u_chan5   25.8      440.5     23.0     9.6    
   func    u_chan6   25.8      440.5     23.0     9.6    
   func    u_chan7   25.8      440.5     23.0     9.6    
   shift   u_chan0   6629.3    6800.0    23.0     9.6    
   shift   u_chan1   6394.2    6681.8    23.0     9.6    
   shift   u_chan2   6287.9    6642.9    23.0     9.6    
   shift   u_chan3   6325.2    6623.0    23.0     9.6    
   shift   u_chan4   6645.5    6806.8    23.0     9.6    
   shift   u_chan5   6399.2    6682.4    23.0     9.6    
   shift   u_chan6   6305.6    6647.4    23.0     9.6    
   shift   u_chan7   6311.8    6629.9    23.0     9.6    
   ======  ========  ========  ========  =======  =======

Ports
-----

.. table:: Outside part, latest, and setup slack through each port, func (ps)

   ================  ====  ===  ======  =======  ===============  =====  ===============
   port              bits  dir  budget  outside  set by           setup  at
   ================  ====  ===  ======  =======  ===============  =====  ===============
   ``chip_i``        8     in   700     473.4    u_chan7 [5] SS   287.6  u_chan7 [5] SS
   ``chip_q``        8     in   700     423.7    u_chan0 [7] SS   333.7  u_chan0 [7] SS
   ``chip_valid``    1     in   700     357.9    u_chan0 SS       417.4  u_chan0 SS
   ``dec_data``      32    out  700     457.1    u_chan4 [25] SS  315.9  u_chan4 [25] SS
   ``dec_last``      1     out  700     377.9    u_chan4 SS       406.1  u_chan4 SS
   ``dec_ready``     1     in   700     421.5    u_chan4 SS       352.6  u_chan4 SS
   ``dec_valid``     1     out  700     589.2    u_chan3 SS       191.7  u_chan3 SS
   ``frame_number``  16    in   700     442.0    u_chan3 [5] SS   328.6  u_chan7 [14] SS
   ``frame_start``   1     in   700     261.7    u_chan4 SS       510.8  u_chan4 SS
   ``reg_addr``      6     in   700     362.9    u_chan0 [1] SS   409.1  u_chan0 [1] SS
   ``reg_rdata``     32    out  700     362.4    u_chan1 [31] SS  443.1  u_chan1 [31] SS
   ``reg_read``      1     in   700     296.7    u_chan4 SS       482.3  u_chan4 SS
   ``reg_wdata``     32    in   700     354.7    u_chan0 [0] SS   391.4  u_chan0 [0] SS
   ``reg_write``     1     in   700     355.4    u_chan0 SS       427.4  u_chan0 SS
   ``rst_n``         1     in   700     401.5    u_chan0 SS       382.3  u_chan0 SS
   ``scan_en``       1     in   700     \-                        \-
   ``scan_in``       2     in   700     519.6    u_chan3 [1] SS   225.2  u_chan3 [1] SS
   ``scan_out``      2     out  700     567.6    u_chan2 [0] SS   187.9  u_chan2 [0] SS
   ================  ====  ===  ======  =======  ===============  =====  ===============

.. table:: Outside part, earliest, and hold slack through each port, func (ps)

   ================  ====  ===  ======  =======  ===============  ====  ===============
   port              bits  dir  budget  outside  set by           hold  at
   ================  ====  ===  ======  =======  ===============  ====  ===============
   ``chip_i``        8     in   0       25.5     u_chan2 [2] FF   69.5  u_chan2 [1] FF
   ``chip_q``        8     in   0       27.8     u_chan2 [0] FF   72.8  u_chan2 [0] FF
   ``chip_valid``    1     in   0       29.3     u_chan3 FF       76.9  u_chan7 FF
   ``dec_data``      32    out  0       3.7      u_chan2 [16] SS  44.0  u_chan2 [21] FF
   ``dec_last``      1     out  0       19.9     u_chan6 FF       58.6  u_chan6 FF
   ``dec_ready``     1     in   0       32.5     u_chan2 FF       87.9  u_chan2 FF
   ``dec_valid``     1     out  0       16.9     u_chan2 FF       53.8  u_chan2 FF
   ``frame_number``  16    in   0       27.5     u_chan1 [12] FF  78.4  u_chan1 [12] FF
   ``frame_start``   1     in   0       26.5     u_chan1 FF       74.6  u_chan1 FF
   ``reg_addr``      6     in   0       28.8     u_chan5 [4] FF   80.9  u_chan2 [0] FF
   ``reg_rdata``     32    out  0       22.3     u_chan6 [16] FF  49.7  u_chan2 [2] FF
   ``reg_read``      1     in   0       29.8     u_chan5 FF       80.9  u_chan5 FF
   ``reg_wdata``     32    in   0       22.8     u_chan5 [13] FF  71.7  u_chan6 [21] FF
   ``reg_write``     1     in   0       28.5     u_chan5 FF       79.8  u_chan2 FF
   ``rst_n``         1     in   0       26.4     u_chan5 FF       79.5  u_chan2 FF
   ``scan_en``       1     in   0       \-                        \-
   ``scan_in``       2     in   0       -5.6     u_chan4 [0] FF   37.1  u_chan4 [1] FF
   ``scan_out``      2     out  0       9.3      u_chan4 [1] FF   48.7  u_chan4 [1] FF
   ================  ====  ===  ======  =======  ===============  ====  ===============

.. table:: Proposed budget, func, with a margin of 30 ps (ps)

   ================  =======  ============  =======  ============
   port              max now  max proposed  min now  min proposed
   ================  =======  ============  =======  ============
   ``chip_i``        700      505           0        -5
   ``chip_q``        700      455           0        -5
   ``chip_valid``    700      390           0        -5
   ``dec_data``      700      490           0        -30
   ``dec_last``      700      410           0        -15
   ``dec_ready``     700      455           0        0
   ``dec_valid``     700      620           0        -15
   ``frame_number``  700      475           0        -5
   ``frame_start``   700      295           0        -5
   ``reg_addr``      700      395           0        -5
   ``reg_rdata``     700      395           0        -10
   ``reg_read``      700      330           0        -5
   ``reg_wdata``     700      385           0        -10
   ``reg_write``     700      390           0        -5
   ``rst_n``         700      435           0        -5
   ``scan_en``       700      \-            0        \-
   ``scan_in``       700      550           0        -40
   ``scan_out``      700      600           0        -25
   ================  =======  ============  =======  ============

Outside parts beyond their budget in the func mode:

- ``scan_in``: -5.6 ps in u_chan4 [0] FF, 5.6 ps below the -min budget of 0 ps before revision.

Without a figure in the func report:

- ``reg_wdata`` bits 11, 15, 24, 25, 26, 27, 28, 29, 30, 31: nothing inside reads it.
- ``scan_en``: held at 0.

.. table:: Outside part, latest, and setup slack through each port, shift (ps)

   ================  ====  ===  ======  =======  ===============  ======  ===============
   port              bits  dir  budget  outside  set by           setup   at
   ================  ====  ===  ======  =======  ===============  ======  ===============
   ``chip_i``        8     in   7000    473.4    u_chan7 [5] SS   9287.6  u_chan7 [5] SS
   ``chip_q``        8     in   7000    423.7    u_chan0 [7] SS   9333.7  u_chan0 [7] SS
   ``chip_valid``    1     in   7000    357.9    u_chan0 SS       9417.4  u_chan0 SS
   ``dec_data``      32    out  7000    457.1    u_chan4 [25] SS  9315.9  u_chan4 [25] SS
   ``dec_last``      1     out  7000    377.9    u_chan4 SS       9406.1  u_chan4 SS
   ``dec_ready``     1     in   7000    421.5    u_chan4 SS       9352.6  u_chan4 SS
   ``dec_valid``     1     out  7000    589.2    u_chan3 SS       9191.7  u_chan3 SS
   ``frame_number``  16    in   7000    442.0    u_chan3 [5] SS   9328.6  u_chan7 [14] SS
   ``frame_start``   1     in   7000    261.7    u_chan4 SS       9510.8  u_chan4 SS
   ``reg_addr``      6     in   7000    362.9    u_chan0 [1] SS   9409.1  u_chan0 [1] SS
   ``reg_rdata``     32    out  7000    362.5    u_chan1 [31] SS  9443.1  u_chan1 [31] SS
   ``reg_read``      1     in   7000    296.7    u_chan4 SS       9482.3  u_chan4 SS
   ``reg_wdata``     32    in   7000    354.7    u_chan0 [0] SS   9391.4  u_chan0 [0] SS
   ``reg_write``     1     in   7000    355.4    u_chan0 SS       9427.4  u_chan0 SS
   ``rst_n``         1     in   7000    401.5    u_chan0 SS       9382.3  u_chan0 SS
   ``scan_en``       1     in   7000    \-                        \-
   ``scan_in``       2     in   7000    3419.6   u_chan3 [1] SS   6325.2  u_chan3 [1] SS
   ``scan_out``      2     out  7000    3467.6   u_chan2 [0] SS   6287.9  u_chan2 [0] SS
   ================  ====  ===  ======  =======  ===============  ======  ===============

.. table:: Outside part, earliest, and hold slack through each port, shift (ps)

   ================  ====  ===  ======  =======  ===============  ====  ===============
   port              bits  dir  budget  outside  set by           hold  at
   ================  ====  ===  ======  =======  ===============  ====  ===============
   ``chip_i``        8     in   0       25.5     u_chan2 [2] FF   69.5  u_chan2 [1] FF
   ``chip_q``        8     in   0       27.8     u_chan2 [0] FF   72.8  u_chan2 [0] FF
   ``chip_valid``    1     in   0       29.3     u_chan3 FF       76.9  u_chan7 FF
   ``dec_data``      32    out  0       3.7      u_chan2 [16] SS  44.0  u_chan2 [21] FF
   ``dec_last``      1     out  0       19.9     u_chan6 FF       58.6  u_chan6 FF
   ``dec_ready``     1     in   0       32.5     u_chan2 FF       87.9  u_chan2 FF
   ``dec_valid``     1     out  0       16.9     u_chan2 FF       53.8  u_chan2 FF
   ``frame_number``  16    in   0       27.5     u_chan1 [12] FF  78.4  u_chan1 [12] FF
   ``frame_start``   1     in   0       26.5     u_chan1 FF       74.6  u_chan1 FF
   ``reg_addr``      6     in   0       28.8     u_chan5 [4] FF   80.9  u_chan2 [0] FF
   ``reg_rdata``     32    out  0       22.3     u_chan6 [16] FF  49.7  u_chan2 [2] FF
   ``reg_read``      1     in   0       29.8     u_chan5 FF       80.9  u_chan5 FF
   ``reg_wdata``     32    in   0       22.8     u_chan5 [13] FF  71.7  u_chan6 [21] FF
   ``reg_write``     1     in   0       28.5     u_chan5 FF       79.8  u_chan2 FF
   ``rst_n``         1     in   0       26.4     u_chan5 FF       79.5  u_chan2 FF
   ``scan_en``       1     in   0       \-                        \-
   ``scan_in``       2     in   0       -5.6     u_chan4 [0] FF   37.1  u_chan4 [1] FF
   ``scan_out``      2     out  0       9.3      u_chan4 [1] FF   48.7  u_chan4 [1] FF
   ================  ====  ===  ======  =======  ===============  ====  ===============

.. table:: Proposed budget, shift, with a margin of 30 ps (ps)

   ================  =======  ============  =======  ============
   port              max now  max proposed  min now  min proposed
   ================  =======  ============  =======  ============
   ``chip_i``        7000     505           0        -5
   ``chip_q``        7000     455           0        -5
   ``chip_valid``    7000     390           0        -5
   ``dec_data``      7000     490           0        -30
   ``dec_last``      7000     410           0        -15
   ``dec_ready``     7000     455           0        0
   ``dec_valid``     7000     620           0        -15
   ``frame_number``  7000     475           0        -5
   ``frame_start``   7000     295           0        -5
   ``reg_addr``      7000     395           0        -5
   ``reg_rdata``     7000     395           0        -10
   ``reg_read``      7000     330           0        -5
   ``reg_wdata``     7000     385           0        -10
   ``reg_write``     7000     390           0        -5
   ``rst_n``         7000     435           0        -5
   ``scan_en``       7000     \-            0        \-
   ``scan_in``       7000     3450          0        -40
   ``scan_out``      7000     3500          0        -25
   ================  =======  ============  =======  ============

Outside parts beyond their budget in the shift mode:

- ``scan_in``: -5.6 ps in u_chan4 [0] FF, 5.6 ps below the -min budget of 0 ps before revision.

Without a figure in the shift report:

- ``reg_wdata`` bits 11, 15, 24, 25, 26, 27, 28, 29, 30, 31: nothing inside reads it.
- ``scan_en``: held at 1.

What it shows
-------------

Every timed port meets setup and hold in all eight contexts. The outside
parts lie far inside the first budget on the late side: the largest is
589.2 ps (``dec_valid`` into ``u_chan3``) against 700 ps, and most ports
use 260 ps to 500 ps. On the hold side the earliest outside parts are small,
3.7 ps on ``dec_data`` and 9.3 ps on ``scan_out``, and ``scan_in`` reads
-5.6 ps in ``u_chan4``, below its first budget of 0 ps, while its hold slack
is still 37.1 ps. The same port differs by up to about 300 ps from one
instance to another, because each position sees different band wires.

The proposed budgets above, with the margin of 30 ps that the
specification derives (section Port budgets), are the revision. They are
written into both modes' constraints and the partition's sign-off
configuration in one commit, named in the record after revision.

Not checked
-----------

``scan_en`` has no timed path in either mode, because the constraints of
both levels hold it constant by case analysis, and keeps its first budget.
Bits 11, 15 and 24 to 31 of ``reg_wdata`` drive nothing inside the
partition and have no figure. The outside parts are taken at the pins'
vertices, over both transitions and all paths, so they can lie up to about
5 ps above the worst path's own figure.
