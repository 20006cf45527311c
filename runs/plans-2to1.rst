Floorplans of the 2:1 derivative
================================

The derivative ``fde_slice_2to1`` was drawn twice (see the derivative's design note, Floorplan),
and each plan was taken through placement, the clock tree and a global route alone, with the
flow's layers and adjustment and no repair after the route. Both builds are of the same
synthesis netlist and settings, with ``FLOORPLAN_PLAN`` set to A or B::

    make LEVEL=fde_slice_2to1 BUILD=build/fde_slice_2to1_r1 plan-compare
    make LEVEL=fde_slice_2to1 FLOORPLAN_PLAN=B BUILD=build/fde_slice_2to1_B plan-compare

The figures are ``flow/plan_figures.py``'s, on the working tree of the commit that adds this
record (parent 3cc1f9b). The timing figures before the route are the tree stage's own reports.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - setup at SS, placement repaired
     - +15.7 ps
     - +7.6 ps
   * - setup at SS, tree built, before repair
     - -17.5 ps (total -117.6 ps)
     - -43.5 ps (total -1,066 ps)
   * - setup at SS, global route
     - +8.2 ps
     - +7.1 ps
   * - wire length, global route
     - 266,480 um
     - 292,946 um
   * - router overflow
     - none
     - none
   * - gcells over 80% / 100% of capacity, M3, guide count
     - 2,084 / 406
     - 2,160 / 423
   * - gcells over 80% / 100% of capacity, M6, guide count
     - 303 / 4
     - 439 / 5
   * - longest register-to-register distance
     - 169.0 um
     - 182.4 um
   * - registers reaching more than 100 um
     - 96
     - 143
   * - mean clock insertion at SS, tree estimate
     - 320.3 ps (313.8 to 328.8 ps)
     - 323.7 ps (318.0 to 331.7 ps)

A is chosen: 9% less wire, a quarter of B's setup misses once the tree stands, less crowding on
M6 and fewer and shorter long hops. In B the placer split the inverse transform in two, north
between the store columns and south-east of them, and the 16 um passage between the south and
north stores carried most of the west-to-east flow. The clock estimates differ by 3 ps.

The congestion figures are our own, and pessimistic: a layer's demand in a gcell is the number
of route guides that run through it along the layer's direction, and its capacity the tracks
across it less the flow's 25% adjustment. The router reported no overflow in either plan, so the
counts overstate the demand, and they serve only to compare the two plans.

First placements
----------------

The pictures ``doc/plan_2to1_A.png`` and ``doc/plan_2to1_B.png`` show both plans on the tree stage's
databases, coloured by unit: input stage red, configuration decoder green, scheduler yellow,
forward transform blue, stores orange, frequency-domain stage purple, inverse transform cyan,
phase estimator magenta, output stage lime, memories black. In A the placer put the inverse
transform north of the stores and the frequency-domain stage east of them, beside ``WGT1``'s pins,
not north of them as the plan drew it.


Long hops
---------

Plan A's ten longest register-to-register distances, between cell centres::

     169.0 um  u_input.uw_valid$_SDFF_PP0_ -> u_phase.requesting$_SDFF_PP0_
     160.5 um  u_fdstage.tag_pass_two$_DFFE_PP_ -> u_fdstage.hold_center\[13\]$_DFF_P_
     157.9 um  u_config.packet_reject$_SDFF_PP0_ -> u_output.reject_stage\[0\]$_SDFF_PP0_
     155.1 um  u_reset.port_rst_n$_DFF_P_ -> u_reset.branch_rst_n\[7\]$_DFF_P_
     139.8 um  u_input.uw_im\[2\]$_DFF_P_ -> u_phase.uw_sum_im\[2\]$_DFF_P_
     139.8 um  u_input.uw_re\[1\]$_DFF_P_ -> u_phase.uw_sum_re\[1\]$_DFF_P_
     138.8 um  u_input.uw_parity$_DFF_P_ -> u_phase.uw_block_parity$_DFF_P_
     138.8 um  u_sched.block_drop$_SDFF_PP0_ -> u_output.drop_stage\[0\]$_SDFF_PP0_
     138.0 um  u_input.uw_im\[1\]$_DFF_P_ -> u_phase.uw_sum_im\[1\]$_DFF_P_
     137.0 um  u_input.uw_re\[2\]$_DFF_P_ -> u_phase.uw_sum_re\[2\]$_DFF_P_
  
Plan B's five longest::

     182.4 um  u_sched.out_buf$_DFF_P_ -> u_output.g_command_stage\[0\].buf_q$_DFF_P_
     175.0 um  u_config.packet_reject$_SDFF_PP0_ -> u_output.reject_stage\[0\]$_SDFF_PP0_
     165.7 um  u_reset.port_rst_n$_DFF_P_ -> u_reset.branch_rst_n\[8\]$_DFF_P_
     165.1 um  u_input.uw_valid$_SDFF_PP0_ -> u_phase.uw_request$_SDFF_PP0_
     148.3 um  u_config.g_cfg_stage\[2\].data_q\[19\]$_DFF_P_ -> u_phase.u_cfg.write_data\[19\]$_DFF_P_

Congestion maps
---------------

Tiles of ten by ten gcells (5.7 um), north at the top, each the mean of its gcells' worst layer
in tenths of capacity.

Plan A::

    00000012222200222101012210000234343200
    00001134433401456424344543234557333300
    00001144445534467656445644244444323300
    03224322445556677555545546755554212300
    23445644433434456554235555532445213200
    13456654543234455456335464211455323300
    24446653445145564366346554335455323300
    35425551366346656455566766665455323300
    25544431265445555345565645555545333431
    35535544444543455335554545555554443332
    35526645422344344235554424332454433342
    25416745431014211124111114542454433342
    35213546554003100124111114543455433342
    35303555455001111111222114533465543332
    35314456455001111111222234544454433342
    25314566455001100001111144454454343342
    01434555555001211100111144554434443442
    00112555454002311124222344444444444442
    00121344200002333334444443231434333221

Plan B::

    00000012223546667776665555456543101100
    00000033333445555665445464145445312300
    04112144445446662244433474442355313300
    25421112225546652243222354542355313300
    25632333324356631132112444442355424300
    35544333543345531132214544432344434400
    35555544553334421121214755453446434300
    35544315663334553354435654552457334300
    25435414663555534565444444541455444431
    13247624553565634575455555442454444432
    03547523454565544664455654565565443442
    14556455544335502651134554565454443342
    25435555445225411541123454565555343342
    36334555444314312530122366565456443342
    35323566444512211530112455565454343342
    35424565336544211520012255455444444343
    13544455236545310420002155454444444442
    00122455214432000210001035554444444443
    00121133001000000110000002232344333221
