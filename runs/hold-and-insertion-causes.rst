Causes of hold repair and clock insertion in release 1.0
========================================================

Release 1.0 (commit 57d9a93) is signed off, but 7,302 of its 58,884 placed
cells are hold buffers, its mean clock insertion at SS is 463 ps, half the
period, and its clock network takes 30% of the standard-cell power at full
load. Before changing anything we measured where these come from, on the
layout of 57d9a93 rebuilt from a clean checkout in a build folder of its own
(``/var/cache/fde_release``), with ``make causes
CAUSES_BUILD=/var/cache/fde_release/fde_slice``. The target runs
``flow/causes.tcl`` on the final database and ``flow/causes_tables.py`` on
what it writes, and the tables below are its output with the headings one
level down.

How the tables are made
-----------------------

- **Hold cells.** Every cell that hold repair added (``hold*``) is followed
  to the pins that its chain of hold cells feeds, and, through logic, to the
  endpoints behind them. All hold cells are then taken out and each endpoint's
  worst hold path is timed at FF in both modes, with the constraints' derates
  and again without. The wires are placement estimates with the extraction
  rules' values, since the changed nets have no routing. A cell is classed by
  its endpoint's pin and by where the launch and capture clock paths of that
  path split: on the same leaf net, below the same clock gate, below the same
  tap, or above the taps. "Cells below split" counts the clock cells on both
  paths below the last one that they share. A cell that serves several
  pins is classed by the one with the worst slack before repair.
- **Insertion.** Each register's arrival is split by the part of the clock
  network that each cell on its path belongs to, wire included, taken midway
  between early and late without uncertainty. "Before chains" is the arrival
  less the delay chains above the register.
- **Scan chains.** Each chain is followed from its ``scan_in`` port to its
  ``scan_out`` port. Wire length is the pin-to-pin Manhattan length of each
  hop. A pair of consecutive flops is on another leaf, gate or tap by the
  same split as above.
- **Power.** The own power runs at TT on the final netlist. The clock
  network is the timer's Clock group: the clock buffers, gates and their
  wires, without the registers' clock pins.
- **Flow against sign-off.** The flow's hold slack on its own extraction and
  on its placement estimates, endpoint by endpoint, against the slack that
  sign-off's run on the same layout wrote for each endpoint at FF.

What the tables show
--------------------

- **Shift paths take most of the hold repair.** 5,729 of the 7,302 hold cells
  (78%) serve SI pins. The stitch ran each chain east along the whole strip
  and back through bands about 2 um high, so 59% of consecutive flops sat on
  different leaves, 18% under different gates and every chain visited all
  eight taps. A shift path is a bare wire from QN to SI, so any skew that
  delays its capture clock comes straight off its hold slack. No SI endpoint
  whose flops shared a leaf needed a cell.
- **Most of that repair is margin, not violation.** Without derates 5,384 of
  the 5,729 SI cells serve endpoints that met the 5 ps margin. The 5% derates
  on 9 to 23 unshared clock cells take 8 to 19 ps. The SI checks carry no
  condition on SE, so the functional mode times them as well, and every cell
  that one mode needed the other needed too.
- **"Neither" is tree drift.** 2,305 SI cells and 357 D cells serve
  endpoints that meet the margin in both modes once they are taken out of the
  final layout. They were added at the clock-tree and global-route stages,
  against an earlier tree, before the routed trim moved its leaves.
- **Memory inputs and ports need their repair.** The memories' input pins
  (783 cells) and the input ports' registers (178 cells) are near or below
  the margin without derates too, by the memories' own hold time and by the budgets' zero minimum delay
  at the mean arrival. Their share is set by the memories and the budgets,
  not by the tree.
- **The trunk is half the insertion.** 252 ps of the 464 ps at SS is the
  trunk, seven BUFx16f stages. In sign-off's worst hold path the first
  stage, where the port's weak driver drives 42 um of wire, takes 28 ps at FF
  against 16 to 18 ps for the other straight stages. The taps differ by their
  trees: taps 1, 4 and 5 hold 73% of the registers, are deepest and arrive
  latest before the chains, and the light taps are 50 to 100 ps earlier.
- **Two clock gates set the target.** Registers under two gates (5,152)
  arrive 40 ps after those under one and 66 ps after ungated ones, before the
  chains. The chains bring everything up to the latest arrival, 55 ps on
  average at SS and 96 ps for ungated registers, and the arrival after them
  spans only 18 ps.
- **The clock network is 30% of full-load power and 84% of idle.** Shorter
  paths and fewer chain buffers lower both.
- **The flow's extraction reads hold within 1.3 ps of sign-off's** at the
  99th percentile of endpoints within 20 ps, and at most 4.25 ps optimistic.
  The placement estimates are 0.2 ps pessimistic on the mean, with a worst
  of 6.8 ps optimistic.

Decisions
---------

- Stitch the chains again once the tree stands, walking down the tree so
  that a flop's successor shares as deep a clock path as placement allows.
- Put the first trunk buffer at the pin, shorten the path from the pin to a
  tap from seven stages to five, and make the trunk and taps SLVT like the
  rest of the tree.
- Repair hold to the expected slack before routing (margin 0 ps) and to the
  worst measured extraction error after it at the ECO stage. That margin was
  4.5 ps from this layout alone, and 5.5 ps once two 1.1 layouts had been
  measured as well (release record).
- Keep the delay chains where they are cheap, above whole light taps, and
  lower the target instead of padding to it. The registers under two gates
  set the target. Their word gates (184, with 28 registers each) were
  measured again on the first 1.1 layouts and now get one leaf buffer
  instead of a tree (release record).
- Take the own skew check in both senses at both corners. On this layout it
  now fails (30.2 ps, hold sense at SS), as the release 1.0 record said.

Tables
------

Hold repair by class
~~~~~~~~~~~~~~~~~~~~

============  ==============================  =====  =========  =============  ========  ====================  =========================  =================
endpoint pin  clock split                     cells  endpoints  mean slack ps  worst ps  mean without derates  cells met without derates  cells below split
============  ==============================  =====  =========  =============  ========  ====================  =========================  =================
SI            same gate, other leaf           3061   2966       4.5            -6.5      12.3                  3054                       8.9              
SI            same tap, other gate or branch  1808   1587       2.4            -10.9     13.0                  1663                       11.8             
SI            different taps                  776    432        -5.8           -25.4     13.3                  667                        22.6             
memory input  same tap, other gate or branch  410    172        -11.8          -21.1     -0.3                  86                         9.4              
D             different taps                  400    292        5.9            -5.3      25.2                  400                        22.8             
memory input  different taps                  238    73         -15.5          -30.4     5.6                   87                         21.4             
D             same tap, other gate or branch  199    197        12.9           1.9       24.5                  199                        11.9             
D             from or to a port               178    39         -31.8          -37.9     -2.1                  14                         0.0              
memory input  same gate, other leaf           135    56         -12.1          -20.5     -5.7                  23                         5.6              
SI            from or to a port               84     16         -42.2          -46.9     -12.3                 0                          0.0              
output port   from or to a port               11     11         16.7           12.3      36.0                  11                         0.0              
D             same gate, other leaf           2      2          19.7           19.4      30.2                  2                          12.0             
============  ==============================  =====  =========  =============  ========  ====================  =========================  =================

Total: 7302 cells on 5843 endpoints.

============  ===================  =====
endpoint pin  under the margin in  cells
============  ===================  =====
SI            both                 3424 
SI            neither              2305 
memory input  both                 741  
D             both                 422  
D             neither              357  
memory input  neither              42   
output port   neither              11   
============  ===================  =====

===========  ============  ==========  =====
launch unit  capture unit  path        cells
===========  ============  ==========  =====
u_fwd_fft    u_fwd_fft     scan        2148 
u_inv_fft    u_inv_fft     scan        1765 
u_phase      u_phase       scan        812  
u_store      u_store       functional  358  
u_output     u_output      functional  261  
u_fdstage    u_fdstage     scan        179  
port         u_input       functional  174  
u_inv_fft    u_inv_fft     functional  148  
u_fwd_fft    u_fwd_fft     functional  128  
u_phase      u_phase       functional  95   
u_input      u_input       scan        87   
u_store      u_inv_fft     scan        79   
u_input      u_input       functional  76   
port         u_fwd_fft     scan        75   
others                                 917  
===========  ============  ==========  =====

Clock insertion
~~~~~~~~~~~~~~~

======  =========  =======  =====  ========  ==========  ===========  ============  ================  ======  ===============
corner  registers  mean ps  trunk  tap tree  local tree  clock gates  delay chains  before chains ps  spread  after chains ps
======  =========  =======  =====  ========  ==========  ===========  ============  ================  ======  ===============
slow    13795      464.0    251.7  56.7      70.7        29.7         55.2          327.6 to 452.4    124.8   455.5 to 473.1 
fast    13795      296.9    159.8  36.5      46.4        19.4         34.8          207.8 to 297.9    90.2    284.3 to 309.6 
======  =========  =======  =====  ========  ==========  ===========  ============  ================  ======  ===============

======  ===========  =========  =====  ========  ==========  ===========  ============  ==================  ====================  =============
corner  gates above  registers  trunk  tap tree  local tree  clock gates  delay chains  mean before chains  latest before chains  cells on path
======  ===========  =========  =====  ========  ==========  ===========  ============  ==================  ====================  =============
slow    0            290        244.8  123.3     0.0         0.0          96.4          368.1               414.5                 16.8         
slow    1            8353       248.9  66.9      56.3        22.4         69.3          394.5               434.7                 16.8         
slow    2            5152       256.6  36.3      98.1        43.2         29.9          434.2               452.4                 16.2         
======  ===========  =========  =====  ========  ==========  ===========  ============  ==================  ====================  =============

===  =========  ========  ==================  ====================  =================
tap  registers  trunk ps  mean before chains  latest before chains  mean delay chains
===  =========  ========  ==================  ====================  =================
0    97         250.1     330.2               335.0                 133.6            
1    4747       252.6     422.6               447.1                 41.1             
2    448        242.0     348.4               354.9                 114.8            
3    403        245.6     369.7               385.9                 94.4             
4    2090       261.9     430.0               447.2                 34.6             
5    3210       258.0     422.3               452.4                 41.5             
6    2543       237.6     371.7               378.4                 92.6             
7    257        239.8     375.8               384.8                 88.3             
===  =========  ========  ==================  ====================  =================

Scan chains
~~~~~~~~~~~

=====  =====  =======  ============  ==========  ==========  ==========  =========  ============
chain  flops  wire um  port hops um  flop pairs  other leaf  other gate  other tap  taps visited
=====  =====  =======  ============  ==========  ==========  ==========  =========  ============
0      862    1888     61            861         505         161         40         7           
1      862    1790     41            861         469         139         23         7           
2      862    1816     27            861         428         117         29         8           
3      862    1977     19            861         422         168         20         7           
4      862    1906     9             861         403         152         18         8           
5      863    1978     7             862         413         169         25         7           
6      862    1647     7             861         444         194         44         7           
7      862    1566     9             861         526         182         26         6           
8      862    1816     6             861         582         146         33         6           
9      862    1723     9             861         565         82          15         6           
10     863    1648     10            862         580         84          25         7           
11     862    1439     14            861         566         126         33         7           
12     862    1502     13            861         609         196         41         7           
13     862    1500     49            861         564         211         32         7           
14     862    1490     117           861         525         148         22         7           
15     863    1354     80            862         550         222         39         7           
all    13795  27042    477           13779       8151        2497        465                    
=====  =====  =======  ============  ==========  ==========  ==========  =========  ============

Clock network power at TT
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =================  ================  ===========  ============
run        standard cells mW  clock network mW  clock share  registers mW
=========  =================  ================  ===========  ============
workload   30.69              9.08              29.6%        11.99       
half_load  17.46              6.01              34.5%        6.50        
idle       3.08               2.57              83.5%        0.45        
=========  =================  ================  ===========  ============

Hold slack, flow against sign-off at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =================  =========  ====================  ======  ===============  =====  =========
mode   sign-off slack ps  endpoints  mean flow - sign-off  least   99th percentile  most   flow only
=====  =================  =========  ====================  ======  ===============  =====  =========
func   under 10           258        -0.15                 -2.15   +1.05            +4.25  0        
func   under 20           9210       -0.02                 -5.10   +1.31            +4.25  0        
func   under 50           22446      +0.03                 -24.94  +2.51            +8.05  0        
shift  under 10           258        -0.15                 -2.15   +1.05            +4.25  0        
shift  under 20           9210       -0.02                 -5.10   +1.31            +4.25  0        
shift  under 50           24397      +0.24                 -24.94  +3.97            +8.05  0        
=====  =================  =========  ====================  ======  ===============  =====  =========

The same with the placement estimates, with which the clock-tree stage repairs:

=====  =================  =========  ====================  ======  ===============  ======  =========
mode   sign-off slack ps  endpoints  mean flow - sign-off  least   99th percentile  most    flow only
=====  =================  =========  ====================  ======  ===============  ======  =========
func   under 10           258        -0.84                 -4.65   +3.37            +6.48   0        
func   under 20           9210       -0.21                 -7.35   +3.60            +6.81   0        
func   under 50           22479      -0.25                 -20.10  +4.23            +9.13   0        
shift  under 10           258        -0.84                 -4.65   +3.37            +6.48   0        
shift  under 20           9210       -0.21                 -7.35   +3.60            +6.81   0        
shift  under 50           24637      -0.11                 -20.10  +5.78            +12.11  0        
=====  =================  =========  ====================  ======  ===============  ======  =========
