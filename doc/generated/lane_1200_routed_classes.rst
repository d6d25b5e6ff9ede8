.. Written by make lane-1200-routed-report from 9_final.def cfbe112eb91aa6f6. Do not edit.

Worst slack in ps by path class, with failing endpoints in brackets. Placed is
the placement's timing with ideal clocks, routed the extracted lane with its
clock tree. A class whose endpoints all take their worst hold path from
another class shows none for hold.

==============  =========  ==========  ==========  ===============
Class           Endpoints  Placed, SS  Routed, SS  Routed hold, FF
==============  =========  ==========  ==========  ===============
plane_products  415        +32.2       +15.6       +11.7
setup_g         69         +38.7       +18.3       +12.7
setup_h         156        +41.6       +22.8       +14.8
setup_terms     1,358      +50.2       +26.8       +10.2
setup_slot      254        +54.8       +34.9       +10.4
outputs         145        +64.3       +38.1       +10.6
plane_crossbar  299        +77.7       +38.7       +21.9
bank_add_read   511        +33.7       +47.5       none
bank_add_fwd    641        +664.9      +58.0       +10.2
bank_beat       128        +123.5      +89.6       +64.6
clock_gates     13         +256.2      +101.4      +99.3
plane_operands  502        +148.3      +108.4      +10.7
fifo            866        +118.2      +112.3      +10.2
other           370        +147.8      +131.5      +10.2
reset           96         +188.6      +151.9      +15.6
inputs          102        +279.2      +178.1      +13.4
flush           157        +200.0      +195.9      +10.2
bank_control    2,304      +322.0      +274.8      +10.1
plane_other     400        +618.6      +287.9      +10.6
bank_sram_in    720        +434.1      +368.2      +9.6
whole lane      9,506      +32.2       +15.6       +9.6
==============  =========  ==========  ==========  ===============
