Worst paths
===========

The worst path of each mode from run signoff-1 (route-2 layout, extracted parasitics,
5% OCV), taken from the sign-off command's timing reports: setup at ss_100C_1v60 and
hold at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slack (ns)
     - startpoint
     - endpoint
   * - cruise
     - setup
     - -10.956
     - ``u_tracker.u_mul.product[14]$_DFF_PN0_``
     - ``u_tracker.track_word[355]$_DFFE_PN0P_``
   * - cruise
     - hold
     - -0.069
     - ``u_cfar_dn.busy$_DFF_PN0_``
     - ``u_ingest.gate_det_en$_DFF_PN1_``
   * - approach
     - setup
     - -5.169
     - ``u_tracker.u_mul.product[14]$_DFF_PN0_``
     - ``u_tracker.track_word[355]$_DFFE_PN0P_``
   * - approach
     - hold
     - -0.069
     - ``u_cfar_dn.busy$_DFF_PN0_``
     - ``u_ingest.gate_det_en$_DFF_PN1_``
   * - shift
     - setup
     - +3.607
     - ``u_clocks.en_hi_q$_DFF_N_``
     - ``u_clocks.en_hi_token_q$_DFFE_PN0P_``
   * - shift
     - hold
     - -0.069
     - ``u_cfar_dn.busy$_DFF_PN0_``
     - ``u_ingest.gate_det_en$_DFF_PN1_``

The data part of the worst setup path in cruise at ss (columns: fanout, cap fF,
slew ns, delay ns, time ns)::

        3   16.9597    0.1666    0.7992    5.4423 ^ u_tracker.u_mul.product[14]$_DFF_PN0_/Q (sky130_fd_sc_h
        2   52.7451    0.2420    0.3991    5.8414 ^ place17789/X (sky130_fd_sc_hd__buf_4)
        2 1296.7054    3.5014    1.6194    7.4608 ^ place17788/X (sky130_fd_sc_hd__buf_4)
        2  141.3376    0.6901    9.5105   16.9713 ^ place17787/X (sky130_fd_sc_hd__buf_4)
        2    5.7437    0.2024    0.3611   17.3324 v _101132_/Y (sky130_fd_sc_hd__nand2_1)
        2   11.2819    0.6050    0.5039   17.8363 ^ _101149_/Y (sky130_fd_sc_hd__a21oi_1)
        1    6.3225    0.1782    0.3828   18.2191 v _101151_/Y (sky130_fd_sc_hd__a21oi_1)
        1    2.9278    0.1665    0.2706   18.4897 ^ _101156_/Y (sky130_fd_sc_hd__o21ai_1)
        1    2.2117    0.1598    0.2215   18.7113 ^ _101157_/Y (sky130_fd_sc_hd__o21bai_1)
        2   13.4896    0.1206    0.2874   18.9987 ^ place13981/X (sky130_fd_sc_hd__buf_2)
        1    6.9478    0.1463    0.1950   19.1936 v _101170_/Y (sky130_fd_sc_hd__a21boi_1)
        3   15.9589    0.0975    0.3365   19.5302 v place13804/X (sky130_fd_sc_hd__buf_2)
        2   10.7047    0.3886    0.3957   19.9259 ^ _101173_/Y (sky130_fd_sc_hd__o21ai_1)
        2   14.4877    0.2681    0.3870   20.3129 v _101185_/Y (sky130_fd_sc_hd__nand2_1)
        5   41.1721    0.2695    0.3195   20.6323 ^ _101198_/Y (sky130_fd_sc_hd__nand4_4)
        6   60.3639    0.6110    0.4759   21.1082 v _101199_/Y (sky130_fd_sc_hd__nand3_4)
        1    4.3224    0.2933    0.4594   21.5675 ^ _101367_/Y (sky130_fd_sc_hd__o221ai_4)
        1  454.4156    3.4400    2.4596   24.0272 ^ place13068/X (sky130_fd_sc_hd__buf_2)
        8   46.9373    0.2655    1.7968   25.8239 ^ place13067/X (sky130_fd_sc_hd__buf_4)
        1    2.9649    0.0995    0.1863   26.0102 v _101735_/Y (sky130_fd_sc_hd__nand2_1)
        1    1.9374    0.1990    0.1246   26.1348 ^ _101736_/Y (sky130_fd_sc_hd__o21ai_0)
                       0.1990    0.0001   26.1348 ^ u_tracker.track_word[355]$_DFFE_PN0P_/D (sky130_fd_sc_h
                                          26.1348   data arrival time

Two buffers on that path drive 1,297 fF and 454 fF of routed wire, several
millimetres of detour around the overflow in the east half of the band, and take
9.5 ns and 2.5 ns. The same nets head the slew and capacitance misses of the
electrical check. No repair after global routing buffered them, because that
repair is out of the flow (``flow_route_congestion.rst``).
