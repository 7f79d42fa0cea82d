Slice port slack on t13, through the views and flat
===================================================

Written by ``make slice-port-slack`` (``scripts/slice_port_slack.tcl``,
``scripts/slice_port_compare.py``) on the routed top t13 and slice s17:
the top timed through the slice's Liberty views, first the flow's views
of that time without the derate split, then the split views, each beside
t13's flat port table (``runs/flat_slice_ports_t13.tsv``). Functional mode;
setup at SS, hold at FF, in ps; the difference is the view's slack less the
flat one, so a positive setup difference is optimism of the view.

Views without the split
-----------------------


=====================  ============  =============  =============  ==========  ============  ============  ==========
ports                  instance      flat setup SS  view setup SS  difference  flat hold FF  view hold FF  difference
=====================  ============  =============  =============  ==========  ============  ============  ==========
``lane_event[511:0]``  ``u_slice0``  18.9           51.6           +32.7       13.8          22.7          +8.9
                       ``u_slice1``  6.3            43.3           +37.0       29.2          34.5          +5.3
                       ``u_slice2``  11.2           43.2           +32.0       24.7          34.1          +9.4
                       ``u_slice3``  10.5           44.9           +34.4       24.6          31.7          +7.1
``lane_valid[7:0]``    ``u_slice0``  18.0           50.8           +32.8       16.7          23.8          +7.1
                       ``u_slice1``  5.2            42.9           +37.7       32.2          35.6          +3.4
                       ``u_slice2``  10.1           42.4           +32.3       27.7          35.2          +7.5
                       ``u_slice3``  9.9            44.8           +34.9       27.6          32.8          +5.2
``lane_credit[7:0]``   ``u_slice0``  227.3          231.8          +4.5        83.5          90.1          +6.6
                       ``u_slice1``  242.1          241.0          -1.1        69.9          79.6          +9.7
                       ``u_slice2``  235.9          241.0          +5.1        74.2          80.3          +6.1
                       ``u_slice3``  236.6          238.7          +2.1        73.9          82.0          +8.1
``out_valid``          ``u_slice0``  427.7          452.0          +24.3       83.5          84.5          +1.0
                       ``u_slice1``  487.3          512.6          +25.3       56.2          60.2          +4.0
                       ``u_slice2``  483.7          514.1          +30.4       72.3          72.7          +0.4
                       ``u_slice3``  469.7          498.3          +28.6       39.4          41.7          +2.3
``out_event[63:0]``    ``u_slice0``  547.1          570.2          +23.1       57.4          60.2          +2.8
                       ``u_slice1``  577.7          602.6          +24.9       40.4          45.4          +5.0
                       ``u_slice2``  585.3          614.8          +29.5       37.2          39.2          +2.0
                       ``u_slice3``  584.8          612.5          +27.7       33.5          37.2          +3.7
``out_credit``         ``u_slice0``  446.0          483.1          +37.1       44.5          58.4          +13.9
                       ``u_slice1``  449.3          491.4          +42.1       46.1          56.4          +10.3
                       ``u_slice2``  474.6          511.2          +36.6       28.1          42.4          +14.3
                       ``u_slice3``  404.3          445.5          +41.2       75.0          84.8          +9.8
``ring_in[9:0]``       ``u_slice0``  3068.5         3092.5         +24.0       212.3         186.4         -25.9
                       ``u_slice1``  3033.4         3136.5         +103.1      243.1         223.7         -19.4
                       ``u_slice2``  3110.0         3206.2         +96.2       136.2         119.3         -16.9
                       ``u_slice3``  3201.8         3266.8         +65.0       122.9         114.6         -8.3
``ring_out[9:0]``      ``u_slice0``  3033.4         3136.5         +103.1      243.1         223.7         -19.4
                       ``u_slice1``  3110.0         3206.2         +96.2       136.2         119.3         -16.9
                       ``u_slice2``  3201.8         3266.8         +65.0       122.9         114.6         -8.3
                       ``u_slice3``  1604.8         1620.7         +15.9       360.5         360.7         +0.2
``scan_in[8:0]``       ``u_slice0``  166.2          210.9          +44.7       13.8          11.3          -2.5
                       ``u_slice1``  167.9          248.0          +80.1       194.1         184.3         -9.8
                       ``u_slice2``  160.7          236.1          +75.4       163.0         142.7         -20.3
                       ``u_slice3``  164.8          250.0          +85.2       133.7         121.8         -11.9
``scan_out[8:0]``      ``u_slice0``  167.9          248.0          +80.1       194.1         184.3         -9.8
                       ``u_slice1``  160.7          236.1          +75.4       163.0         142.7         -20.3
                       ``u_slice2``  164.8          250.0          +85.2       133.7         121.8         -11.9
                       ``u_slice3``  61.1           62.7           +1.6        324.9         337.1         +12.2
``scan_en``            ``u_slice0``  untimed        untimed        none        untimed       untimed       none
                       ``u_slice1``  untimed        untimed        none        untimed       untimed       none
                       ``u_slice2``  untimed        untimed        none        untimed       untimed       none
                       ``u_slice3``  untimed        untimed        none        untimed       untimed       none
``rst_n``              ``u_slice0``  571.7          840.3          +268.6      untimed       untimed       none
                       ``u_slice1``  433.5          704.6          +271.1      untimed       untimed       none
                       ``u_slice2``  263.8          533.2          +269.4      untimed       untimed       none
                       ``u_slice3``  221.7          502.9          +281.2      untimed       untimed       none
``ring_rst_n``         ``u_slice0``  3731.0         3828.5         +97.5       untimed       untimed       none
                       ``u_slice1``  3594.1         3697.0         +102.9      untimed       untimed       none
                       ``u_slice2``  3458.0         3536.4         +78.4       untimed       untimed       none
                       ``u_slice3``  3314.9         3419.8         +104.9      untimed       untimed       none
=====================  ============  =============  =============  ==========  ============  ============  ==========

Largest differences, setup at SS:

========================  ======  ======  ==========
pin                       flat    view    difference
========================  ======  ======  ==========
``u_slice3/rst_n``        221.7   502.9   +281.2
``u_slice1/rst_n``        433.5   704.6   +271.1
``u_slice2/rst_n``        263.8   533.2   +269.4
``u_slice0/rst_n``        571.7   840.3   +268.6
``u_slice3/ring_rst_n``   3314.9  3419.8  +104.9
``u_slice1/ring_in[0]``   3033.4  3136.5  +103.1
``u_slice0/ring_out[0]``  3033.4  3136.5  +103.1
``u_slice1/ring_rst_n``   3594.1  3697.0  +102.9
``u_slice1/ring_in[7]``   3092.0  3192.7  +100.7
``u_slice0/ring_out[7]``  3092.0  3192.7  +100.7
========================  ======  ======  ==========

Largest differences, hold at FF:

========================  =====  =====  ==========
pin                       flat   view   difference
========================  =====  =====  ==========
``u_slice2/ring_in[9]``   237.4  198.2  -39.2
``u_slice1/ring_out[9]``  237.4  198.2  -39.2
``u_slice0/ring_in[9]``   276.3  238.2  -38.1
``u_slice1/ring_in[0]``   296.6  260.1  -36.5
``u_slice0/ring_out[0]``  296.6  260.1  -36.5
``u_slice1/ring_in[7]``   305.6  269.7  -35.9
``u_slice0/ring_out[7]``  305.6  269.7  -35.9
``u_slice1/ring_in[9]``   308.1  273.6  -34.5
``u_slice0/ring_out[9]``  308.1  273.6  -34.5
``u_slice2/ring_in[0]``   184.4  152.1  -32.3
========================  =====  =====  ==========

Views with the split
--------------------


=====================  ============  =============  =============  ==========  ============  ============  ==========
ports                  instance      flat setup SS  view setup SS  difference  flat hold FF  view hold FF  difference
=====================  ============  =============  =============  ==========  ============  ============  ==========
``lane_event[511:0]``  ``u_slice0``  18.9           24.8           +5.9        13.8          11.1          -2.7
                       ``u_slice1``  6.3            16.5           +10.2       29.2          22.9          -6.3
                       ``u_slice2``  11.2           16.4           +5.2        24.7          22.5          -2.2
                       ``u_slice3``  10.5           17.9           +7.4        24.6          20.0          -4.6
``lane_valid[7:0]``    ``u_slice0``  18.0           23.8           +5.8        16.7          12.9          -3.8
                       ``u_slice1``  5.2            16.0           +10.8       32.2          24.6          -7.6
                       ``u_slice2``  10.1           15.5           +5.4        27.7          24.2          -3.5
                       ``u_slice3``  9.9            17.9           +8.0        27.6          21.8          -5.8
``lane_credit[7:0]``   ``u_slice0``  227.3          230.4          +3.1        83.5          90.9          +7.4
                       ``u_slice1``  242.1          239.6          -2.5        69.9          80.3          +10.4
                       ``u_slice2``  235.9          239.5          +3.6        74.2          81.1          +6.9
                       ``u_slice3``  236.6          237.2          +0.6        73.9          82.8          +8.9
``out_valid``          ``u_slice0``  427.7          451.6          +23.9       83.5          84.8          +1.3
                       ``u_slice1``  487.3          512.2          +24.9       56.2          60.5          +4.3
                       ``u_slice2``  483.7          513.7          +30.0       72.3          73.0          +0.7
                       ``u_slice3``  469.7          497.9          +28.2       39.4          42.0          +2.6
``out_event[63:0]``    ``u_slice0``  547.1          569.9          +22.8       57.4          60.5          +3.1
                       ``u_slice1``  577.7          602.2          +24.5       40.4          45.7          +5.3
                       ``u_slice2``  585.3          614.4          +29.1       37.2          39.5          +2.3
                       ``u_slice3``  584.8          612.1          +27.3       33.5          37.5          +4.0
``out_credit``         ``u_slice0``  446.0          461.1          +15.1       44.5          47.8          +3.3
                       ``u_slice1``  449.3          469.4          +20.1       46.1          45.9          -0.2
                       ``u_slice2``  474.6          489.3          +14.7       28.1          31.9          +3.8
                       ``u_slice3``  404.3          423.6          +19.3       75.0          74.3          -0.7
``ring_in[9:0]``       ``u_slice0``  3068.5         3072.8         +4.3        212.3         181.7         -30.6
                       ``u_slice1``  3033.4         3112.1         +78.7       243.1         219.2         -23.9
                       ``u_slice2``  3110.0         3183.8         +73.8       136.2         114.5         -21.7
                       ``u_slice3``  3201.8         3244.4         +42.6       122.9         110.0         -12.9
``ring_out[9:0]``      ``u_slice0``  3033.4         3112.1         +78.7       243.1         219.2         -23.9
                       ``u_slice1``  3110.0         3183.8         +73.8       136.2         114.5         -21.7
                       ``u_slice2``  3201.8         3244.4         +42.6       122.9         110.0         -12.9
                       ``u_slice3``  1604.8         1620.4         +15.6       360.5         361.0         +0.5
``scan_in[8:0]``       ``u_slice0``  166.2          195.2          +29.0       13.8          3.1           -10.7
                       ``u_slice1``  167.9          231.7          +63.8       194.1         176.0         -18.1
                       ``u_slice2``  160.7          219.8          +59.1       163.0         142.7         -20.3
                       ``u_slice3``  164.8          233.6          +68.8       133.7         121.8         -11.9
``scan_out[8:0]``      ``u_slice0``  167.9          231.7          +63.8       194.1         176.0         -18.1
                       ``u_slice1``  160.7          219.8          +59.1       163.0         142.7         -20.3
                       ``u_slice2``  164.8          233.6          +68.8       133.7         121.8         -11.9
                       ``u_slice3``  61.1           62.5           +1.4        324.9         337.4         +12.5
``scan_en``            ``u_slice0``  untimed        untimed        none        untimed       untimed       none
                       ``u_slice1``  untimed        untimed        none        untimed       untimed       none
                       ``u_slice2``  untimed        untimed        none        untimed       untimed       none
                       ``u_slice3``  untimed        untimed        none        untimed       untimed       none
``rst_n``              ``u_slice0``  571.7          825.1          +253.4      untimed       untimed       none
                       ``u_slice1``  433.5          689.4          +255.9      untimed       untimed       none
                       ``u_slice2``  263.8          518.0          +254.2      untimed       untimed       none
                       ``u_slice3``  221.7          487.7          +266.0      untimed       untimed       none
``ring_rst_n``         ``u_slice0``  3731.0         3822.8         +91.8       untimed       untimed       none
                       ``u_slice1``  3594.1         3691.2         +97.1       untimed       untimed       none
                       ``u_slice2``  3458.0         3530.7         +72.7       untimed       untimed       none
                       ``u_slice3``  3314.9         3414.0         +99.1       untimed       untimed       none
=====================  ============  =============  =============  ==========  ============  ============  ==========

Largest differences, setup at SS:

========================  ======  ======  ==========
pin                       flat    view    difference
========================  ======  ======  ==========
``u_slice3/rst_n``        221.7   487.7   +266.0
``u_slice1/rst_n``        433.5   689.4   +255.9
``u_slice2/rst_n``        263.8   518.0   +254.2
``u_slice0/rst_n``        571.7   825.1   +253.4
``u_slice3/ring_rst_n``   3314.9  3414.0  +99.1
``u_slice1/ring_rst_n``   3594.1  3691.2  +97.1
``u_slice0/ring_rst_n``   3731.0  3822.8  +91.8
``u_slice1/ring_in[0]``   3033.4  3112.1  +78.7
``u_slice0/ring_out[0]``  3033.4  3112.1  +78.7
``u_slice1/ring_in[7]``   3092.0  3169.9  +77.9
========================  ======  ======  ==========

Largest differences, hold at FF:

========================  =====  =====  ==========
pin                       flat   view   difference
========================  =====  =====  ==========
``u_slice2/ring_in[9]``   237.4  192.7  -44.7
``u_slice1/ring_out[9]``  237.4  192.7  -44.7
``u_slice0/ring_in[9]``   276.3  232.4  -43.9
``u_slice1/ring_in[0]``   296.6  255.3  -41.3
``u_slice0/ring_out[0]``  296.6  255.3  -41.3
``u_slice1/ring_in[7]``   305.6  264.4  -41.2
``u_slice0/ring_out[7]``  305.6  264.4  -41.2
``u_slice1/ring_in[9]``   308.1  268.1  -40.0
``u_slice0/ring_out[9]``  308.1  268.1  -40.0
``u_slice2/ring_in[0]``   184.4  147.2  -37.2
========================  =====  =====  ==========
