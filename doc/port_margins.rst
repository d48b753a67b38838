.. Written by scripts/margin_table.py from the hand-off model checks of commit 80d41ec.

====================  ===========  ===========  =============  =================  ============  ================  ==================  ======================  ===========  ===========
Port                  ``occ``      ``occ_eco``  ``occ_metal``  ``occ_eco_metal``  ``occ_1200``  ``occ_eco_1200``  ``occ_metal_1200``  ``occ_eco_metal_1200``  ``occ_l2``   ``occ_lp``
====================  ===========  ===========  =============  =================  ============  ================  ==================  ======================  ===========  ===========
``m_axis_tdata[0]``   22.3 / 11.8  22.4 / 11.8  22.3 / 11.8    22.4 / 11.8        22.3 / 12.2   22.3 / 12.2       22.3 / 12.2         22.3 / 12.2             22.8 / 11.6  22.0 / 11.8
``m_axis_tdata[1]``   21.4 / 11.5  21.4 / 11.5  21.4 / 11.5    21.4 / 11.5        21.9 / 12.1   21.9 / 12.1       21.9 / 12.1         21.9 / 12.1             21.8 / 11.2  21.9 / 11.8
``m_axis_tdata[2]``   23.0 / 12.1  23.0 / 12.1  23.0 / 12.1    23.0 / 12.1        21.8 / 12.0   21.8 / 12.0       21.8 / 12.0         21.8 / 12.0             22.8 / 11.7  21.6 / 11.6
``m_axis_tdata[3]``   21.1 / 11.3  21.1 / 11.3  21.1 / 11.3    21.1 / 11.3        22.6 / 12.3   22.6 / 12.3       22.6 / 12.3         22.6 / 12.3             21.4 / 11.1  21.9 / 11.8
``m_axis_tdata[4]``   22.4 / 11.8  22.4 / 11.8  22.4 / 11.8    22.4 / 11.8        22.2 / 12.1   22.2 / 12.1       22.2 / 12.1         22.2 / 12.1             21.3 / 11.1  22.1 / 11.9
``m_axis_tdata[5]``   22.6 / 12.0  22.6 / 12.0  22.6 / 12.0    22.6 / 12.0        21.7 / 12.0   21.7 / 12.0       21.7 / 12.0         21.7 / 12.0             23.0 / 11.8  21.0 / 11.4
``m_axis_tdata[6]``   22.0 / 11.7  22.1 / 11.7  22.0 / 11.7    22.1 / 11.7        22.4 / 12.3   22.4 / 12.3       22.4 / 12.3         22.4 / 12.3             22.7 / 11.6  21.9 / 11.8
``m_axis_tdata[7]``   22.8 / 12.1  22.8 / 12.1  22.8 / 12.1    22.8 / 12.1        22.2 / 12.1   22.2 / 12.1       22.2 / 12.1         22.2 / 12.1             21.6 / 11.2  22.0 / 11.8
``m_axis_tdata[8]``   21.5 / 11.5  21.5 / 11.5  21.5 / 11.5    21.5 / 11.5        21.5 / 11.9   21.6 / 11.9       21.5 / 11.9         21.5 / 11.9             21.0 / 10.9  21.4 / 11.6
``m_axis_tdata[9]``   22.6 / 12.0  22.6 / 12.0  22.6 / 12.0    22.6 / 12.0        22.4 / 12.3   22.4 / 12.3       22.4 / 12.3         22.4 / 12.3             21.2 / 11.0  22.4 / 12.0
``m_axis_tdata[10]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        22.2 / 12.2   22.2 / 12.2       22.2 / 12.2         22.2 / 12.2             21.7 / 11.2  23.6 / 12.5
``m_axis_tdata[11]``  21.2 / 11.4  21.2 / 11.4  21.2 / 11.4    21.2 / 11.4        22.4 / 12.3   22.4 / 12.3       22.4 / 12.3         22.4 / 12.3             21.1 / 11.0  22.3 / 11.9
``m_axis_tdata[12]``  22.7 / 12.0  22.7 / 12.0  22.7 / 12.0    22.7 / 12.0        22.3 / 12.2   22.3 / 12.2       22.3 / 12.2         22.3 / 12.2             22.5 / 11.5  22.8 / 12.1
``m_axis_tdata[13]``  21.3 / 11.4  21.3 / 11.4  21.3 / 11.4    21.3 / 11.4        22.5 / 12.3   22.5 / 12.3       22.5 / 12.3         22.5 / 12.3             22.6 / 11.6  23.2 / 12.3
``m_axis_tdata[14]``  22.3 / 11.9  22.3 / 11.9  22.3 / 11.9    22.3 / 11.9        21.7 / 11.9   21.7 / 11.9       21.7 / 11.9         21.7 / 11.9             22.4 / 11.5  21.8 / 11.7
``m_axis_tdata[15]``  21.7 / 11.6  21.7 / 11.6  21.7 / 11.6    21.7 / 11.6        22.7 / 12.4   22.7 / 12.4       22.7 / 12.4         22.7 / 12.4             21.3 / 11.0  22.8 / 12.1
``m_axis_tdata[16]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        21.6 / 12.0   21.6 / 12.0       21.6 / 12.0         21.6 / 12.0             21.9 / 11.3  22.8 / 12.1
``m_axis_tdata[17]``  21.8 / 11.6  21.8 / 11.6  21.8 / 11.6    21.8 / 11.6        21.9 / 12.0   21.9 / 12.0       21.9 / 12.0         21.9 / 12.0             22.2 / 11.4  22.5 / 12.0
``m_axis_tdata[18]``  21.9 / 11.7  21.9 / 11.7  21.9 / 11.7    21.9 / 11.7        21.7 / 12.0   21.7 / 12.0       21.7 / 12.0         21.7 / 12.0             20.9 / 10.9  22.4 / 12.0
``m_axis_tdata[19]``  22.4 / 11.9  22.4 / 11.9  22.4 / 11.9    22.4 / 11.9        22.2 / 12.2   22.2 / 12.2       22.2 / 12.2         22.2 / 12.2             21.0 / 10.9  22.4 / 12.0
``m_axis_tdata[20]``  23.3 / 12.3  23.3 / 12.3  23.3 / 12.3    23.3 / 12.3        22.4 / 12.3   22.4 / 12.3       22.4 / 12.3         22.4 / 12.3             21.7 / 11.2  22.1 / 11.9
``m_axis_tdata[21]``  22.2 / 11.8  22.2 / 11.8  22.2 / 11.8    22.2 / 11.8        22.1 / 12.1   22.1 / 12.1       22.1 / 12.1         22.1 / 12.1             22.0 / 11.4  22.6 / 12.0
``m_axis_tdata[22]``  21.3 / 11.4  21.3 / 11.4  21.3 / 11.4    21.3 / 11.4        21.6 / 11.9   21.6 / 11.9       21.6 / 11.9         21.6 / 11.9             21.1 / 11.0  22.9 / 12.2
``m_axis_tdata[23]``  22.1 / 11.8  22.1 / 11.8  22.1 / 11.8    22.1 / 11.8        22.3 / 12.2   22.3 / 12.2       22.3 / 12.2         22.3 / 12.2             22.7 / 11.6  23.4 / 12.4
``m_axis_tdata[24]``  22.5 / 11.9  22.5 / 11.9  22.5 / 11.9    22.5 / 11.9        22.9 / 12.4   22.9 / 12.4       22.9 / 12.4         22.9 / 12.4             21.2 / 11.0  23.1 / 12.3
``m_axis_tdata[25]``  21.1 / 11.3  21.1 / 11.3  21.1 / 11.3    21.1 / 11.3        22.1 / 12.1   22.1 / 12.1       22.1 / 12.1         22.1 / 12.1             21.1 / 11.0  22.2 / 11.9
``m_axis_tdata[26]``  22.2 / 11.8  22.2 / 11.8  22.2 / 11.8    22.2 / 11.8        22.9 / 12.4   22.9 / 12.4       22.9 / 12.4         22.9 / 12.4             22.0 / 11.3  22.9 / 12.2
``m_axis_tdata[27]``  22.1 / 11.7  22.1 / 11.7  22.1 / 11.7    22.1 / 11.7        21.5 / 11.9   21.5 / 11.9       21.5 / 11.9         21.5 / 11.9             22.1 / 11.4  23.0 / 12.2
``m_axis_tdata[28]``  22.3 / 11.9  22.4 / 11.9  22.3 / 11.9    22.4 / 11.9        21.6 / 11.9   21.6 / 11.9       21.6 / 11.9         21.6 / 11.9             22.3 / 11.4  22.3 / 11.9
``m_axis_tdata[29]``  21.7 / 11.6  21.8 / 11.6  21.7 / 11.6    21.8 / 11.6        21.5 / 11.9   21.5 / 11.9       21.5 / 11.9         21.5 / 11.9             22.4 / 11.5  23.0 / 12.2
``m_axis_tdata[30]``  22.3 / 11.8  22.3 / 11.8  22.3 / 11.8    22.3 / 11.8        22.7 / 12.4   22.7 / 12.4       22.7 / 12.4         22.7 / 12.4             21.3 / 11.0  23.3 / 12.4
``m_axis_tdata[31]``  22.5 / 11.9  22.5 / 11.9  22.5 / 11.9    22.5 / 11.9        22.2 / 12.2   22.2 / 12.2       22.2 / 12.2         22.2 / 12.2             21.0 / 10.9  23.2 / 12.3
``m_axis_tdata[32]``  21.8 / 11.6  21.8 / 11.6  21.8 / 11.6    21.8 / 11.6        21.9 / 12.1   21.9 / 12.1       21.9 / 12.1         21.9 / 12.1             21.5 / 11.1  22.6 / 12.1
``m_axis_tdata[33]``  21.5 / 11.5  21.5 / 11.5  21.5 / 11.5    21.5 / 11.5        21.7 / 12.0   21.7 / 12.0       21.7 / 12.0         21.7 / 12.0             22.1 / 11.4  22.7 / 12.1
``m_axis_tdata[34]``  22.8 / 12.1  22.8 / 12.1  22.8 / 12.1    22.8 / 12.1        22.7 / 12.4   22.7 / 12.4       22.7 / 12.4         22.7 / 12.4             22.1 / 11.4  22.4 / 12.0
``m_axis_tdata[35]``  23.0 / 12.2  23.0 / 12.2  23.0 / 12.2    23.0 / 12.2        21.9 / 12.1   21.9 / 12.1       21.9 / 12.1         21.9 / 12.1             21.7 / 11.2  21.1 / 11.4
``m_axis_tdata[36]``  21.9 / 11.6  21.9 / 11.6  21.9 / 11.6    21.9 / 11.6        21.8 / 12.0   21.8 / 12.0       21.8 / 12.0         21.8 / 12.0             21.8 / 11.3  21.7 / 11.7
``m_axis_tdata[37]``  21.0 / 11.3  21.0 / 11.3  21.0 / 11.3    21.0 / 11.3        21.7 / 12.0   21.7 / 12.0       21.7 / 12.0         21.7 / 12.0             22.4 / 11.5  22.3 / 11.9
``m_axis_tdata[38]``  22.5 / 11.9  22.5 / 11.9  22.5 / 11.9    22.5 / 11.9        21.8 / 12.0   21.8 / 12.0       21.8 / 12.0         21.8 / 12.0             22.6 / 11.6  22.6 / 12.1
``m_axis_tdata[39]``  21.4 / 11.4  21.4 / 11.4  21.4 / 11.4    21.4 / 11.4        23.1 / 12.5   23.1 / 12.5       23.1 / 12.5         23.1 / 12.5             21.9 / 11.3  22.5 / 12.0
``m_axis_tdata[40]``  22.5 / 11.9  22.5 / 11.9  22.5 / 11.9    22.5 / 11.9        23.1 / 12.5   23.1 / 12.5       23.1 / 12.5         23.1 / 12.5             21.2 / 11.1  21.6 / 11.6
``m_axis_tdata[41]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        22.7 / 12.4   22.7 / 12.4       22.7 / 12.4         22.7 / 12.4             21.0 / 10.9  21.5 / 11.6
``m_axis_tdata[42]``  22.6 / 12.0  22.6 / 12.0  22.6 / 12.0    22.6 / 12.0        22.2 / 12.1   22.2 / 12.1       22.2 / 12.1         22.2 / 12.1             21.5 / 11.1  21.0 / 11.4
``m_axis_tdata[43]``  21.9 / 11.6  21.9 / 11.7  21.9 / 11.6    21.9 / 11.7        23.2 / 12.5   23.2 / 12.5       23.2 / 12.5         23.2 / 12.5             22.1 / 11.4  21.6 / 11.6
``m_axis_tdata[44]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        23.0 / 12.5   23.0 / 12.5       23.0 / 12.5         23.0 / 12.5             22.0 / 11.3  21.5 / 11.6
``m_axis_tdata[45]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        22.9 / 12.5   22.9 / 12.5       22.9 / 12.5         22.9 / 12.5             21.3 / 11.0  21.3 / 11.5
``m_axis_tdata[46]``  22.1 / 11.8  22.1 / 11.8  22.1 / 11.8    22.1 / 11.8        22.8 / 12.4   22.8 / 12.4       22.8 / 12.4         22.8 / 12.4             21.3 / 11.0  22.3 / 11.9
``m_axis_tdata[47]``  21.4 / 11.4  21.4 / 11.4  21.4 / 11.4    21.4 / 11.4        22.9 / 12.5   22.9 / 12.5       22.9 / 12.5         22.9 / 12.5             22.2 / 11.5  22.5 / 12.0
``m_axis_tdata[48]``  21.1 / 11.3  21.1 / 11.3  21.1 / 11.3    21.1 / 11.3        21.8 / 12.0   21.8 / 12.0       21.8 / 12.0         21.8 / 12.0             21.2 / 11.0  22.2 / 11.9
``m_axis_tdata[49]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        22.0 / 12.1   22.0 / 12.1       22.0 / 12.1         22.0 / 12.1             21.7 / 11.2  22.5 / 12.0
``m_axis_tdata[50]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        22.8 / 12.5   22.8 / 12.5       22.8 / 12.5         22.8 / 12.5             21.8 / 11.2  21.1 / 11.4
``m_axis_tdata[51]``  21.6 / 11.5  21.6 / 11.5  21.6 / 11.5    21.6 / 11.5        22.1 / 12.2   22.1 / 12.2       22.1 / 12.2         22.1 / 12.2             21.6 / 11.1  21.8 / 11.7
``m_axis_tdata[52]``  21.5 / 11.5  21.5 / 11.5  21.5 / 11.5    21.5 / 11.5        21.9 / 12.1   21.9 / 12.1       21.9 / 12.1         21.9 / 12.1             22.0 / 11.3  22.1 / 11.8
``m_axis_tdata[53]``  21.4 / 11.4  21.4 / 11.5  21.4 / 11.4    21.4 / 11.5        21.7 / 12.0   21.7 / 12.0       21.7 / 12.0         21.7 / 12.0             23.0 / 11.8  22.3 / 11.9
``m_axis_tdata[54]``  22.0 / 11.7  22.0 / 11.7  22.0 / 11.7    22.0 / 11.7        22.6 / 12.3   22.6 / 12.3       22.6 / 12.3         22.6 / 12.3             22.4 / 11.5  22.1 / 11.8
``m_axis_tdata[55]``  21.7 / 11.6  21.7 / 11.6  21.7 / 11.6    21.7 / 11.6        22.8 / 12.4   22.8 / 12.4       22.8 / 12.4         22.8 / 12.4             22.2 / 11.4  21.8 / 11.7
``m_axis_tdata[56]``  23.2 / 12.2  23.2 / 12.2  23.2 / 12.2    23.2 / 12.2        22.0 / 12.1   22.0 / 12.1       22.0 / 12.1         22.0 / 12.1             22.0 / 11.3  22.7 / 12.1
``m_axis_tdata[57]``  21.0 / 11.3  21.0 / 11.3  21.0 / 11.3    21.0 / 11.3        21.9 / 12.1   21.9 / 12.1       21.9 / 12.1         21.9 / 12.1             22.5 / 11.5  22.5 / 12.0
``m_axis_tdata[58]``  21.4 / 11.5  21.4 / 11.5  21.4 / 11.5    21.4 / 11.5        22.7 / 12.3   22.7 / 12.3       22.7 / 12.3         22.7 / 12.3             21.1 / 11.0  21.3 / 11.5
``m_axis_tdata[59]``  21.1 / 11.3  21.1 / 11.3  21.1 / 11.3    21.1 / 11.3        22.2 / 12.2   22.2 / 12.2       22.2 / 12.2         22.2 / 12.2             21.3 / 11.1  21.3 / 11.5
``m_axis_tdata[60]``  22.4 / 11.9  22.4 / 11.9  22.4 / 11.9    22.4 / 11.9        22.9 / 12.4   22.9 / 12.4       22.9 / 12.4         22.9 / 12.4             22.0 / 11.3  21.2 / 11.4
``m_axis_tdata[61]``  21.3 / 11.4  21.3 / 11.4  21.3 / 11.4    21.3 / 11.4        22.5 / 12.3   22.5 / 12.3       22.5 / 12.3         22.5 / 12.3             22.4 / 11.5  22.3 / 11.9
``m_axis_tdata[62]``  22.1 / 11.7  22.1 / 11.7  22.1 / 11.7    22.1 / 11.7        21.7 / 12.0   21.7 / 12.0       21.7 / 12.0         21.7 / 12.0             21.6 / 11.2  22.6 / 12.0
``m_axis_tdata[63]``  22.5 / 11.9  22.5 / 11.9  22.5 / 11.9    22.5 / 11.9        22.2 / 12.2   22.2 / 12.2       22.2 / 12.2         22.2 / 12.2             21.6 / 11.2  22.1 / 11.8
``m_axis_tlast``      21.7 / 11.6  21.8 / 11.6  21.7 / 11.6    21.8 / 11.6        22.1 / 12.2   22.1 / 12.2       22.1 / 12.1         22.1 / 12.2             21.0 / 10.9  21.4 / 11.6
``m_axis_tready``     26.3 / 12.4  26.3 / 12.4  26.3 / 12.4    26.3 / 12.4        25.2 / 13.2   25.2 / 13.3       25.2 / 13.2         25.2 / 13.3             24.3 / 11.0  24.6 / 11.9
``m_axis_tuser``      21.7 / 11.6  21.7 / 11.6  21.7 / 11.6    21.7 / 11.6        23.4 / 12.6   23.4 / 12.6       23.4 / 12.6         23.4 / 12.6             21.3 / 11.0  21.6 / 11.6
``m_axis_tvalid``     26.4 / 13.6  26.7 / 13.6  28.6 / 13.6    26.7 / 13.6        23.9 / 12.7   24.2 / 12.7       25.4 / 12.7         24.2 / 12.7             25.8 / 12.1  28.3 / 12.8
``reg_ack``           14.7 / 5.8   14.7 / 5.8   14.7 / 5.8     14.7 / 5.8         18.0 / 6.4    18.0 / 6.4        18.0 / 6.4          18.0 / 6.5              16.4 / 6.1   19.8 / 6.3
``reg_addr[2]``       7.5 / 4.4    7.5 / 4.4    7.5 / 4.4      7.5 / 4.4          8.6 / 4.6     8.6 / 4.6         8.7 / 4.6           8.7 / 4.6               7.1 / 3.9    7.2 / 4.3
``reg_addr[3]``       8.8 / 4.7    8.9 / 4.8    8.8 / 4.7      8.9 / 4.8          8.6 / 4.7     8.6 / 4.7         8.7 / 4.7           8.6 / 4.7               6.7 / 3.7    7.3 / 4.3
``reg_addr[4]``       7.1 / 4.2    7.1 / 4.2    7.1 / 4.2      7.1 / 4.2          8.8 / 4.7     8.8 / 4.7         8.8 / 4.7           8.8 / 4.7               6.8 / 3.8    7.3 / 4.3
``reg_addr[5]``       8.8 / 4.7    8.8 / 4.7    8.8 / 4.7      8.8 / 4.7          9.1 / 4.9     9.1 / 4.9         9.1 / 4.9           9.1 / 4.9               6.8 / 3.8    7.3 / 4.3
``reg_addr[6]``       8.6 / 4.6    8.6 / 4.6    8.6 / 4.6      8.6 / 4.6          8.8 / 4.7     8.8 / 4.7         8.8 / 4.7           8.8 / 4.7               7.2 / 3.7    7.7 / 4.3
``reg_addr[7]``       6.9 / 4.1    6.9 / 4.0    7.0 / 4.1      6.9 / 4.1          8.6 / 4.7     8.6 / 4.7         8.7 / 4.7           8.7 / 4.7               7.3 / 3.7    7.3 / 4.1
``reg_rdata[0]``      12.8 / 6.3   12.8 / 6.3   12.8 / 6.3     12.8 / 6.3         14.6 / 7.0    14.6 / 7.0        14.6 / 7.0          14.6 / 7.0              12.0 / 5.7   11.6 / 5.9
``reg_rdata[1]``      11.4 / 5.7   11.5 / 5.7   11.5 / 5.7     11.5 / 5.7         12.3 / 6.0    12.3 / 6.0        12.3 / 6.0          12.3 / 6.0              12.0 / 5.7   15.3 / 7.4
``reg_rdata[2]``      11.1 / 5.5   11.1 / 5.5   11.1 / 5.5     11.1 / 5.5         14.4 / 6.9    14.4 / 6.9        14.4 / 6.9          14.4 / 6.9              11.3 / 5.4   11.8 / 5.9
``reg_rdata[3]``      12.1 / 6.0   12.1 / 6.0   12.2 / 6.0     12.2 / 6.0         14.3 / 6.8    14.3 / 6.8        14.4 / 6.9          14.4 / 6.8              12.1 / 5.7   16.2 / 7.8
``reg_rdata[4]``      11.6 / 5.7   11.6 / 5.7   11.6 / 5.7     11.6 / 5.7         14.2 / 6.8    14.2 / 6.8        14.3 / 6.8          14.3 / 6.8              11.4 / 5.4   14.8 / 7.2
``reg_rdata[5]``      13.0 / 6.4   13.0 / 6.4   13.0 / 6.4     13.0 / 6.4         15.9 / 7.6    15.9 / 7.6        15.9 / 7.6          16.0 / 7.6              11.8 / 5.6   15.9 / 7.6
``reg_rdata[6]``      13.7 / 6.7   13.7 / 6.7   13.7 / 6.7     13.7 / 6.7         14.6 / 7.0    14.6 / 7.0        14.6 / 7.0          14.6 / 7.0              12.6 / 5.9   13.0 / 6.5
``reg_rdata[7]``      13.1 / 6.5   13.1 / 6.5   13.1 / 6.5     13.1 / 6.5         15.1 / 7.2    15.1 / 7.2        15.2 / 7.2          15.2 / 7.3              11.8 / 5.6   14.2 / 7.0
``reg_rdata[8]``      11.1 / 5.5   11.1 / 5.5   11.2 / 5.5     11.2 / 5.5         15.4 / 7.4    15.5 / 7.4        15.4 / 7.4          15.5 / 7.4              11.5 / 5.5   12.5 / 6.2
``reg_rdata[9]``      11.5 / 5.7   11.5 / 5.7   11.5 / 5.7     11.5 / 5.7         14.8 / 7.0    14.9 / 7.1        14.8 / 7.1          14.9 / 7.1              11.7 / 5.5   11.7 / 5.9
``reg_rdata[10]``     11.2 / 5.6   11.2 / 5.6   11.3 / 5.6     11.3 / 5.6         13.2 / 6.3    13.2 / 6.3        13.2 / 6.3          13.2 / 6.3              11.7 / 5.6   14.0 / 6.9
``reg_rdata[11]``     12.2 / 6.0   12.2 / 6.0   12.2 / 6.0     12.2 / 6.0         15.3 / 7.3    15.3 / 7.3        15.3 / 7.3          15.3 / 7.3              12.0 / 5.7   12.7 / 6.3
``reg_rdata[12]``     11.4 / 5.6   11.4 / 5.6   11.4 / 5.6     11.4 / 5.6         12.7 / 6.2    12.7 / 6.2        12.7 / 6.2          12.7 / 6.2              11.6 / 5.5   12.2 / 6.1
``reg_rdata[13]``     12.3 / 6.1   12.2 / 6.1   12.3 / 6.1     12.3 / 6.1         12.8 / 6.2    12.4 / 6.0        12.8 / 6.2          12.4 / 6.0              12.3 / 5.8   13.2 / 6.6
``reg_rdata[14]``     13.6 / 6.7   13.5 / 6.6   13.6 / 6.7     13.5 / 6.6         15.8 / 7.5    15.8 / 7.6        15.8 / 7.5          15.8 / 7.6              11.9 / 5.7   14.9 / 7.3
``reg_rdata[15]``     13.4 / 6.6   13.4 / 6.6   13.4 / 6.6     13.4 / 6.6         15.8 / 7.5    15.8 / 7.5        15.8 / 7.5          15.8 / 7.5              11.9 / 5.6   15.1 / 7.3
``reg_rdata[16]``     11.2 / 5.5   11.2 / 5.5   11.2 / 5.6     11.2 / 5.5         13.1 / 6.3    13.1 / 6.3        13.2 / 6.3          13.1 / 6.3              11.6 / 5.5   14.9 / 7.2
``reg_rdata[17]``     11.2 / 5.6   11.2 / 5.6   11.4 / 5.7     11.3 / 5.6         14.2 / 6.7    13.9 / 6.6        14.2 / 6.7          13.9 / 6.6              11.5 / 5.5   13.0 / 6.5
``reg_rdata[18]``     11.6 / 5.8   11.6 / 5.8   11.6 / 5.8     11.6 / 5.8         15.4 / 7.3    15.6 / 7.4        15.4 / 7.3          15.6 / 7.4              11.7 / 5.6   15.6 / 7.6
``reg_rdata[19]``     11.7 / 5.8   11.7 / 5.8   11.7 / 5.8     11.7 / 5.8         15.4 / 7.3    15.5 / 7.3        15.4 / 7.3          15.5 / 7.3              12.1 / 5.7   13.2 / 6.6
``reg_rdata[20]``     11.9 / 5.9   11.9 / 5.9   11.9 / 5.9     11.9 / 5.9         13.4 / 6.4    13.4 / 6.4        13.4 / 6.4          13.4 / 6.4              12.0 / 5.7   16.1 / 7.7
``reg_rdata[21]``     12.2 / 6.0   12.2 / 6.0   12.2 / 6.0     12.2 / 6.0         14.2 / 6.8    14.2 / 6.8        14.3 / 6.8          14.3 / 6.8              11.9 / 5.7   15.0 / 7.4
``reg_rdata[22]``     11.8 / 5.8   11.8 / 5.8   11.9 / 5.8     11.8 / 5.8         14.3 / 6.8    14.3 / 6.8        14.4 / 6.8          14.3 / 6.8              11.8 / 5.6   11.5 / 5.8
``reg_rdata[23]``     13.4 / 6.6   13.4 / 6.6   13.4 / 6.6     13.4 / 6.6         12.8 / 6.2    12.8 / 6.2        12.9 / 6.2          12.9 / 6.2              11.6 / 5.5   15.6 / 7.5
``reg_rdata[24]``     11.6 / 5.7   11.6 / 5.7   11.6 / 5.7     11.6 / 5.7         14.7 / 7.0    14.7 / 7.0        14.8 / 7.0          14.8 / 7.0              11.5 / 5.5   13.5 / 6.7
``reg_rdata[25]``     11.9 / 5.9   11.9 / 5.9   12.0 / 5.9     11.9 / 5.9         12.5 / 6.0    12.5 / 6.0        12.6 / 6.1          12.6 / 6.1              11.4 / 5.4   12.8 / 6.4
``reg_rdata[26]``     11.6 / 5.7   11.6 / 5.7   11.6 / 5.8     11.6 / 5.7         13.8 / 6.5    13.8 / 6.5        13.8 / 6.5          13.8 / 6.5              12.3 / 5.8   13.8 / 6.9
``reg_rdata[27]``     11.6 / 5.7   11.6 / 5.7   11.6 / 5.8     11.6 / 5.7         12.4 / 6.0    12.4 / 6.0        12.4 / 6.0          12.5 / 6.1              11.6 / 5.5   14.2 / 6.9
``reg_rdata[28]``     11.6 / 5.8   11.6 / 5.8   11.7 / 5.8     11.6 / 5.8         14.3 / 6.8    14.3 / 6.8        14.3 / 6.8          14.3 / 6.8              11.7 / 5.5   14.3 / 7.0
``reg_rdata[29]``     12.1 / 6.0   12.1 / 6.0   12.1 / 6.0     12.1 / 6.0         12.9 / 6.2    12.5 / 6.0        12.9 / 6.2          12.5 / 6.0              11.9 / 5.6   14.3 / 7.0
``reg_rdata[30]``     13.9 / 6.8   14.0 / 6.9   13.9 / 6.8     14.0 / 6.9         15.3 / 7.3    15.4 / 7.3        15.3 / 7.3          15.4 / 7.3              12.3 / 5.9   12.1 / 6.1
``reg_rdata[31]``     13.6 / 6.7   13.7 / 6.7   13.6 / 6.7     13.7 / 6.7         14.9 / 7.1    14.9 / 7.1        14.9 / 7.1          15.0 / 7.1              11.8 / 5.6   13.3 / 6.6
``reg_req``           20.4 / 4.2   20.4 / 4.2   20.5 / 4.2     20.4 / 4.2         20.7 / 4.7    20.8 / 4.7        20.8 / 4.7          21.0 / 4.7              19.8 / 3.7   20.7 / 4.4
``reg_wdata[0]``      9.4 / 4.7    9.4 / 4.7    9.4 / 4.7      9.4 / 4.7          9.1 / 4.8     9.1 / 4.8         9.1 / 4.8           9.1 / 4.8               7.4 / 3.8    7.9 / 4.7
``reg_wdata[1]``      9.5 / 4.8    9.5 / 4.8    9.5 / 4.8      9.5 / 4.8          10.0 / 5.2    10.0 / 5.2        10.0 / 5.2          10.0 / 5.2              7.3 / 3.8    7.6 / 4.5
``reg_wdata[2]``      8.0 / 4.2    8.1 / 4.2    8.1 / 4.2      8.1 / 4.2          9.8 / 5.2     9.8 / 5.2         9.8 / 5.2           9.8 / 5.2               6.7 / 3.7    7.7 / 4.6
``reg_wdata[3]``      7.1 / 4.1    7.1 / 4.1    7.1 / 4.1      7.1 / 4.1          9.7 / 5.2     9.7 / 5.2         9.7 / 5.2           9.7 / 5.2               6.6 / 3.7    7.8 / 4.6
``reg_wdata[4]``      9.1 / 4.9    9.1 / 4.9    9.1 / 4.9      9.1 / 4.9          9.0 / 4.8     9.0 / 4.9         9.1 / 4.9           9.1 / 4.9               6.7 / 3.7    7.6 / 4.5
``reg_wdata[5]``      6.9 / 4.1    6.9 / 4.1    6.9 / 4.1      6.9 / 4.1          8.5 / 4.6     8.5 / 4.6         8.5 / 4.6           8.5 / 4.6               6.7 / 3.7    6.9 / 4.0
``reg_wdata[6]``      8.0 / 4.2    8.0 / 4.2    8.0 / 4.2      8.0 / 4.2          8.7 / 4.5     8.7 / 4.5         8.7 / 4.5           8.7 / 4.5               7.3 / 3.7    7.1 / 4.2
``reg_wdata[7]``      9.4 / 4.7    9.4 / 4.7    9.4 / 4.7      9.4 / 4.7          8.8 / 4.5     8.8 / 4.5         8.8 / 4.5           8.8 / 4.5               7.2 / 3.7    7.0 / 4.1
``reg_wdata[8]``      7.9 / 4.3    7.9 / 4.3    8.2 / 4.5      8.3 / 4.5          8.4 / 4.6     8.4 / 4.6         8.4 / 4.6           8.4 / 4.6               7.3 / 3.7    7.3 / 4.3
``reg_wdata[9]``      7.4 / 4.4    7.4 / 4.4    7.4 / 4.4      7.4 / 4.4          9.7 / 5.1     9.7 / 5.1         9.7 / 5.1           9.7 / 5.1               7.3 / 3.8    7.7 / 4.6
``reg_wdata[10]``     9.5 / 4.8    9.5 / 4.8    9.5 / 4.8      9.5 / 4.8          9.1 / 4.9     9.1 / 4.9         9.1 / 4.9           9.1 / 4.9               6.8 / 3.7    7.5 / 4.5
``reg_wdata[11]``     7.8 / 4.3    7.8 / 4.2    7.8 / 4.3      7.8 / 4.3          8.8 / 4.5     8.8 / 4.5         8.8 / 4.5           8.8 / 4.5               6.5 / 3.6    7.0 / 4.1
``reg_wdata[12]``     8.9 / 4.8    8.9 / 4.8    8.9 / 4.8      8.9 / 4.8          8.4 / 4.6     8.4 / 4.6         8.4 / 4.6           8.4 / 4.6               7.0 / 3.9    7.3 / 4.3
``reg_wdata[13]``     9.4 / 4.9    9.4 / 4.9    9.4 / 4.9      9.4 / 4.9          8.4 / 4.6     8.4 / 4.6         8.4 / 4.6           8.4 / 4.6               7.3 / 3.8    7.5 / 4.4
``reg_wdata[14]``     6.7 / 3.9    6.7 / 3.9    6.7 / 3.9      6.7 / 3.9          8.9 / 4.5     8.8 / 4.5         8.9 / 4.5           8.8 / 4.5               7.3 / 3.7    7.2 / 4.2
``reg_wdata[15]``     7.4 / 4.1    7.4 / 4.1    7.4 / 4.1      7.4 / 4.1          8.4 / 4.5     8.4 / 4.5         8.4 / 4.5           8.4 / 4.6               7.3 / 3.7    7.1 / 4.2
``reg_wdata[16]``     7.4 / 4.1    7.4 / 4.1    7.4 / 4.1      7.4 / 4.1          8.4 / 4.6     8.4 / 4.6         8.4 / 4.6           8.4 / 4.6               7.3 / 3.8    7.3 / 4.3
``reg_wdata[17]``     7.5 / 4.2    7.5 / 4.2    7.6 / 4.2      7.6 / 4.2          8.5 / 4.5     8.5 / 4.5         8.5 / 4.6           8.5 / 4.6               6.6 / 3.7    7.5 / 4.4
``reg_wdata[18]``     7.3 / 4.3    7.3 / 4.3    7.3 / 4.3      7.3 / 4.3          9.6 / 4.9     9.6 / 4.9         9.6 / 4.9           9.6 / 4.9               7.3 / 3.7    7.0 / 4.2
``reg_wdata[19]``     7.3 / 4.3    7.3 / 4.3    7.3 / 4.3      7.3 / 4.3          8.9 / 4.7     8.9 / 4.7         8.9 / 4.7           8.9 / 4.7               6.7 / 3.7    7.4 / 4.4
``reg_wdata[20]``     9.1 / 4.9    9.1 / 4.9    9.1 / 4.9      9.1 / 4.9          9.9 / 5.2     9.9 / 5.2         9.9 / 5.2           9.9 / 5.2               7.3 / 3.7    7.3 / 4.3
``reg_wdata[21]``     7.1 / 4.1    7.1 / 4.1    7.1 / 4.2      7.1 / 4.1          9.5 / 5.0     9.5 / 5.0         9.5 / 5.0           9.5 / 5.0               6.8 / 3.8    7.7 / 4.5
``reg_wdata[22]``     8.2 / 4.3    8.2 / 4.3    8.2 / 4.3      8.2 / 4.3          8.6 / 4.6     8.6 / 4.6         8.6 / 4.6           8.6 / 4.6               6.5 / 3.7    7.3 / 4.3
``reg_wdata[23]``     8.2 / 4.3    8.2 / 4.3    8.2 / 4.3      8.2 / 4.3          8.6 / 4.5     8.5 / 4.5         8.5 / 4.5           8.5 / 4.5               6.6 / 3.7    7.5 / 4.4
``reg_wdata[24]``     8.0 / 4.2    8.1 / 4.2    8.1 / 4.2      8.1 / 4.2          8.8 / 4.5     8.8 / 4.5         8.8 / 4.5           8.8 / 4.5               7.3 / 3.8    7.2 / 4.2
``reg_wdata[25]``     8.3 / 4.5    8.3 / 4.5    8.3 / 4.5      8.3 / 4.5          8.4 / 4.6     8.4 / 4.6         8.4 / 4.6           8.4 / 4.6               7.3 / 3.8    7.5 / 4.5
``reg_wdata[26]``     7.2 / 4.2    7.2 / 4.2    7.2 / 4.3      7.2 / 4.2          9.5 / 5.0     9.5 / 5.0         9.5 / 5.1           9.5 / 5.1               7.3 / 3.7    7.9 / 4.7
``reg_wdata[27]``     7.1 / 4.1    7.1 / 4.1    7.1 / 4.1      7.1 / 4.1          8.6 / 4.6     8.6 / 4.6         8.6 / 4.6           8.6 / 4.6               7.2 / 3.7    7.7 / 4.5
``reg_wdata[28]``     7.1 / 4.2    7.1 / 4.2    7.1 / 4.2      7.1 / 4.2          8.5 / 4.6     8.5 / 4.6         8.5 / 4.6           8.5 / 4.6               7.3 / 3.7    7.5 / 4.2
``reg_wdata[29]``     7.4 / 4.3    7.3 / 4.2    7.4 / 4.3      7.3 / 4.3          8.7 / 4.5     8.7 / 4.5         8.7 / 4.5           8.7 / 4.5               7.4 / 3.8    7.3 / 4.3
``reg_wdata[30]``     9.5 / 4.8    9.5 / 4.8    9.5 / 4.8      9.5 / 4.8          8.8 / 4.8     8.9 / 4.8         8.9 / 4.8           8.9 / 4.8               7.2 / 3.7    7.2 / 4.2
``reg_wdata[31]``     8.4 / 4.5    8.4 / 4.5    8.4 / 4.5      8.4 / 4.5          8.7 / 4.6     8.7 / 4.6         8.7 / 4.6           8.7 / 4.6               7.3 / 3.8    7.1 / 4.2
``reg_write``         9.5 / 4.8    9.5 / 4.8    9.5 / 4.8      9.5 / 4.8          8.4 / 4.5     8.4 / 4.5         8.4 / 4.5           8.4 / 4.5               7.4 / 3.8    7.2 / 4.2
``s_axis_tdata[0]``   21.2 / 12.3  21.2 / 12.3  21.2 / 12.3    21.2 / 12.3        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             20.3 / 11.6  21.3 / 12.4
``s_axis_tdata[1]``   21.1 / 12.2  21.1 / 12.2  21.1 / 12.2    21.1 / 12.2        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             20.3 / 11.6  21.2 / 12.4
``s_axis_tdata[2]``   21.7 / 12.5  21.7 / 12.5  21.7 / 12.5    21.7 / 12.5        20.6 / 12.0   20.6 / 12.0       20.6 / 12.0         20.6 / 12.0             20.4 / 11.7  21.0 / 12.3
``s_axis_tdata[3]``   21.3 / 12.3  21.3 / 12.3  21.3 / 12.3    21.3 / 12.3        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             20.9 / 11.9  21.2 / 12.4
``s_axis_tdata[4]``   22.4 / 12.8  22.4 / 12.8  22.4 / 12.8    22.4 / 12.8        20.8 / 12.0   20.8 / 12.0       20.8 / 12.0         20.8 / 12.0             20.2 / 11.6  21.4 / 12.5
``s_axis_tdata[5]``   22.4 / 12.8  22.4 / 12.8  22.4 / 12.8    22.4 / 12.8        20.9 / 12.1   20.9 / 12.0       20.9 / 12.1         20.9 / 12.0             20.3 / 11.6  21.5 / 12.5
``s_axis_tdata[6]``   21.7 / 12.5  21.7 / 12.5  21.7 / 12.5    21.7 / 12.5        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             20.8 / 11.9  21.5 / 12.5
``s_axis_tdata[7]``   22.3 / 12.8  22.4 / 12.8  22.3 / 12.8    22.4 / 12.8        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             20.8 / 11.8  21.5 / 12.5
``s_axis_tdata[8]``   22.3 / 12.8  22.4 / 12.8  22.3 / 12.8    22.4 / 12.8        20.4 / 11.8   20.4 / 11.8       20.4 / 11.8         20.4 / 11.8             20.0 / 11.5  21.5 / 12.5
``s_axis_tdata[9]``   22.3 / 12.8  22.4 / 12.8  22.3 / 12.8    22.4 / 12.8        20.4 / 11.9   20.4 / 11.9       20.4 / 11.9         20.4 / 11.9             20.8 / 11.9  21.5 / 12.5
``s_axis_tdata[10]``  21.0 / 12.2  21.1 / 12.2  21.0 / 12.2    21.1 / 12.2        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             20.1 / 11.5  21.4 / 12.4
``s_axis_tdata[11]``  21.4 / 12.3  21.4 / 12.3  21.4 / 12.3    21.4 / 12.3        20.7 / 12.0   20.6 / 12.0       20.7 / 12.0         20.6 / 12.0             19.5 / 11.3  21.4 / 12.4
``s_axis_tdata[12]``  21.3 / 12.3  21.4 / 12.3  21.3 / 12.3    21.4 / 12.3        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             20.2 / 11.6  21.1 / 12.3
``s_axis_tdata[13]``  21.7 / 12.5  21.7 / 12.5  21.7 / 12.5    21.7 / 12.5        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             19.5 / 11.3  21.3 / 12.5
``s_axis_tdata[14]``  22.5 / 12.9  22.5 / 12.9  22.5 / 12.9    22.5 / 12.9        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             20.9 / 11.9  21.1 / 12.3
``s_axis_tdata[15]``  22.4 / 12.8  22.5 / 12.8  22.4 / 12.8    22.5 / 12.8        20.8 / 12.1   20.8 / 12.1       20.8 / 12.1         20.8 / 12.1             20.8 / 11.9  21.2 / 12.3
``s_axis_tdata[16]``  21.6 / 12.5  21.6 / 12.5  21.6 / 12.5    21.6 / 12.5        20.8 / 12.0   20.8 / 12.0       20.8 / 12.0         20.8 / 12.0             20.8 / 11.9  21.3 / 12.4
``s_axis_tdata[17]``  22.3 / 12.8  22.4 / 12.8  22.3 / 12.8    22.4 / 12.8        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             21.1 / 12.0  21.2 / 12.4
``s_axis_tdata[18]``  21.6 / 12.5  21.7 / 12.5  21.6 / 12.5    21.7 / 12.5        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             20.0 / 11.5  21.3 / 12.4
``s_axis_tdata[19]``  21.6 / 12.5  21.7 / 12.5  21.6 / 12.5    21.7 / 12.5        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             20.3 / 11.6  21.4 / 12.5
``s_axis_tdata[20]``  21.4 / 12.3  21.4 / 12.3  21.4 / 12.3    21.4 / 12.3        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             20.4 / 11.7  21.1 / 12.3
``s_axis_tdata[21]``  22.3 / 12.7  22.3 / 12.7  22.3 / 12.7    22.3 / 12.7        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             20.4 / 11.7  21.4 / 12.5
``s_axis_tdata[22]``  21.1 / 12.2  21.1 / 12.2  21.1 / 12.2    21.1 / 12.2        20.6 / 12.0   20.6 / 12.0       20.6 / 12.0         20.6 / 12.0             20.4 / 11.7  21.0 / 12.2
``s_axis_tdata[23]``  21.5 / 12.4  21.6 / 12.4  21.5 / 12.4    21.6 / 12.4        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             19.8 / 11.4  21.3 / 12.4
``s_axis_tdata[24]``  21.2 / 12.3  21.2 / 12.3  21.2 / 12.3    21.2 / 12.3        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             20.8 / 11.9  21.5 / 12.5
``s_axis_tdata[25]``  21.7 / 12.5  21.7 / 12.5  21.7 / 12.5    21.7 / 12.5        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             20.2 / 11.6  21.2 / 12.4
``s_axis_tdata[26]``  22.3 / 12.8  22.4 / 12.8  22.3 / 12.8    22.4 / 12.8        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             20.3 / 11.6  21.1 / 12.3
``s_axis_tdata[27]``  21.1 / 12.2  21.1 / 12.2  21.1 / 12.2    21.1 / 12.2        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             20.8 / 11.9  21.2 / 12.4
``s_axis_tdata[28]``  21.2 / 12.2  21.2 / 12.2  21.2 / 12.2    21.2 / 12.2        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             19.5 / 11.3  21.1 / 12.3
``s_axis_tdata[29]``  21.2 / 12.3  21.3 / 12.3  21.2 / 12.3    21.3 / 12.3        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             19.5 / 11.2  21.0 / 12.3
``s_axis_tdata[30]``  21.3 / 12.3  21.3 / 12.3  21.3 / 12.3    21.3 / 12.3        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             20.4 / 11.7  21.3 / 12.4
``s_axis_tdata[31]``  21.6 / 12.5  21.6 / 12.5  21.6 / 12.5    21.6 / 12.5        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             19.2 / 11.2  21.3 / 12.4
``s_axis_tdata[32]``  21.3 / 12.3  21.3 / 12.3  21.3 / 12.3    21.3 / 12.3        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             19.3 / 11.2  21.1 / 12.3
``s_axis_tdata[33]``  21.5 / 12.4  21.6 / 12.4  21.5 / 12.4    21.6 / 12.4        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             19.6 / 11.3  21.2 / 12.4
``s_axis_tdata[34]``  21.0 / 12.1  21.0 / 12.2  21.0 / 12.1    21.0 / 12.2        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             20.0 / 11.5  21.5 / 12.5
``s_axis_tdata[35]``  21.6 / 12.4  21.6 / 12.4  21.6 / 12.4    21.6 / 12.4        20.6 / 12.0   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             19.4 / 11.3  21.4 / 12.5
``s_axis_tdata[36]``  21.3 / 12.3  21.3 / 12.3  21.3 / 12.3    21.3 / 12.3        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             20.7 / 11.8  21.3 / 12.5
``s_axis_tdata[37]``  21.0 / 12.1  21.0 / 12.2  21.0 / 12.1    21.0 / 12.2        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             20.7 / 11.8  21.0 / 12.3
``s_axis_tdata[38]``  20.9 / 12.1  20.9 / 12.1  20.9 / 12.1    20.9 / 12.1        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             20.8 / 11.9  21.1 / 12.3
``s_axis_tdata[39]``  22.4 / 12.8  22.4 / 12.8  22.4 / 12.8    22.4 / 12.8        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             19.5 / 11.2  21.6 / 12.5
``s_axis_tdata[40]``  20.7 / 12.0  20.8 / 12.0  20.7 / 12.0    20.8 / 12.0        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             19.3 / 11.2  21.1 / 12.3
``s_axis_tdata[41]``  20.7 / 12.0  20.7 / 12.0  20.7 / 12.0    20.7 / 12.0        21.0 / 12.2   21.0 / 12.1       21.0 / 12.2         21.0 / 12.1             19.4 / 11.3  21.2 / 12.4
``s_axis_tdata[42]``  20.9 / 12.1  20.9 / 12.1  20.9 / 12.1    20.9 / 12.1        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             19.5 / 11.3  21.4 / 12.4
``s_axis_tdata[43]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        20.8 / 12.0   20.7 / 12.0       20.8 / 12.0         20.7 / 12.0             20.4 / 11.7  21.2 / 12.4
``s_axis_tdata[44]``  20.7 / 12.0  20.7 / 12.0  20.7 / 12.0    20.7 / 12.0        20.6 / 11.9   20.6 / 11.9       20.6 / 11.9         20.6 / 11.9             19.5 / 11.3  21.4 / 12.4
``s_axis_tdata[45]``  21.0 / 12.1  21.0 / 12.2  21.0 / 12.1    21.0 / 12.2        20.6 / 12.0   20.6 / 12.0       20.6 / 12.0         20.6 / 12.0             20.4 / 11.7  21.0 / 12.3
``s_axis_tdata[46]``  21.0 / 12.1  21.0 / 12.1  21.0 / 12.1    21.0 / 12.1        20.8 / 12.0   20.8 / 12.0       20.8 / 12.0         20.8 / 12.0             20.5 / 11.7  21.1 / 12.3
``s_axis_tdata[47]``  21.0 / 12.2  21.1 / 12.2  21.0 / 12.2    21.1 / 12.2        20.8 / 12.0   20.8 / 12.0       20.8 / 12.0         20.8 / 12.0             20.4 / 11.7  21.4 / 12.4
``s_axis_tdata[48]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        20.9 / 12.1   20.9 / 12.1       20.9 / 12.1         20.9 / 12.1             19.6 / 11.3  21.0 / 12.3
``s_axis_tdata[49]``  21.2 / 12.3  21.2 / 12.3  21.2 / 12.3    21.2 / 12.3        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             19.7 / 11.4  20.9 / 12.2
``s_axis_tdata[50]``  21.7 / 12.5  21.7 / 12.5  21.7 / 12.5    21.7 / 12.5        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             20.5 / 11.7  21.2 / 12.4
``s_axis_tdata[51]``  22.0 / 12.6  22.0 / 12.6  22.0 / 12.6    22.0 / 12.6        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.6 / 12.0             20.5 / 11.7  21.3 / 12.4
``s_axis_tdata[52]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        20.8 / 12.0   20.7 / 12.0       20.8 / 12.0         20.7 / 12.0             20.1 / 11.6  21.0 / 12.3
``s_axis_tdata[53]``  21.5 / 12.4  21.5 / 12.4  21.5 / 12.4    21.5 / 12.4        21.0 / 12.2   21.0 / 12.2       21.0 / 12.2         21.0 / 12.2             18.9 / 11.0  21.4 / 12.4
``s_axis_tdata[54]``  21.1 / 12.2  21.1 / 12.2  21.1 / 12.2    21.1 / 12.2        21.1 / 12.2   21.1 / 12.2       21.1 / 12.2         21.1 / 12.2             19.2 / 11.2  21.3 / 12.4
``s_axis_tdata[55]``  21.2 / 12.2  21.2 / 12.2  21.2 / 12.2    21.2 / 12.2        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             20.4 / 11.7  21.2 / 12.3
``s_axis_tdata[56]``  21.7 / 12.5  21.7 / 12.5  21.7 / 12.5    21.7 / 12.5        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             20.0 / 11.5  21.1 / 12.3
``s_axis_tdata[57]``  21.7 / 12.5  21.8 / 12.5  21.7 / 12.5    21.8 / 12.5        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             19.6 / 11.3  21.3 / 12.4
``s_axis_tdata[58]``  21.1 / 12.2  21.2 / 12.2  21.1 / 12.2    21.2 / 12.2        19.7 / 11.8   19.7 / 11.8       19.7 / 11.8         19.7 / 11.8             20.5 / 11.7  21.7 / 12.6
``s_axis_tdata[59]``  21.7 / 12.5  21.7 / 12.5  21.7 / 12.5    21.7 / 12.5        21.0 / 12.1   21.0 / 12.1       21.0 / 12.1         21.0 / 12.1             19.8 / 11.5  20.5 / 12.1
``s_axis_tdata[60]``  21.1 / 12.2  21.1 / 12.2  21.1 / 12.2    21.1 / 12.2        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             19.5 / 11.6  21.1 / 12.3
``s_axis_tdata[61]``  21.6 / 12.5  21.7 / 12.5  21.6 / 12.5    21.7 / 12.5        20.8 / 12.3   20.8 / 12.3       20.8 / 12.3         20.8 / 12.3             19.5 / 11.3  20.5 / 12.1
``s_axis_tdata[62]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             20.4 / 11.7  20.3 / 12.0
``s_axis_tdata[63]``  21.6 / 12.4  21.6 / 12.4  21.6 / 12.4    21.6 / 12.4        20.6 / 11.9   20.5 / 11.9       20.6 / 11.9         20.5 / 11.9             20.9 / 11.9  21.2 / 12.4
``s_axis_tdata[64]``  21.0 / 12.2  21.1 / 12.2  21.0 / 12.2    21.1 / 12.2        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             19.5 / 11.6  20.5 / 12.2
``s_axis_tdata[65]``  22.4 / 12.8  22.4 / 12.8  22.4 / 12.8    22.4 / 12.8        20.7 / 12.0   20.7 / 12.0       20.7 / 12.0         20.7 / 12.0             20.6 / 11.8  21.6 / 12.5
``s_axis_tdata[66]``  20.9 / 12.1  20.9 / 12.1  20.9 / 12.1    20.9 / 12.1        20.4 / 11.9   20.4 / 11.9       20.4 / 11.9         20.4 / 11.9             20.8 / 11.8  21.1 / 12.3
``s_axis_tdata[67]``  20.8 / 12.1  20.8 / 12.1  20.8 / 12.1    20.8 / 12.1        19.8 / 11.8   19.8 / 11.8       19.8 / 11.8         19.8 / 11.8             20.9 / 11.9  21.2 / 12.4
``s_axis_tdata[68]``  22.4 / 12.8  22.4 / 12.8  22.4 / 12.8    22.4 / 12.8        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             20.1 / 11.5  20.5 / 12.1
``s_axis_tdata[69]``  22.4 / 12.8  22.4 / 12.8  22.4 / 12.8    22.4 / 12.8        19.5 / 11.7   19.5 / 11.7       19.5 / 11.7         19.5 / 11.7             20.8 / 11.9  21.6 / 12.5
``s_axis_tdata[70]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        20.4 / 11.8   20.4 / 11.8       20.4 / 11.8         20.4 / 11.8             20.3 / 11.7  21.5 / 12.5
``s_axis_tdata[71]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             19.9 / 11.4  20.4 / 12.3
``s_axis_tdata[72]``  21.1 / 12.2  21.2 / 12.2  21.1 / 12.2    21.2 / 12.2        20.5 / 11.9   20.5 / 11.9       20.5 / 11.9         20.5 / 11.9             20.1 / 11.5  21.1 / 12.3
``s_axis_tdata[73]``  21.1 / 12.2  21.1 / 12.2  21.1 / 12.2    21.1 / 12.2        20.1 / 11.9   20.1 / 11.9       20.1 / 11.9         20.1 / 11.9             18.7 / 11.2  20.7 / 12.2
``s_axis_tdata[74]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        20.4 / 11.8   20.4 / 11.8       20.4 / 11.8         20.4 / 11.8             19.6 / 11.4  20.6 / 12.1
``s_axis_tdata[75]``  21.0 / 12.2  21.0 / 12.2  21.0 / 12.2    21.0 / 12.2        19.7 / 11.7   19.7 / 11.7       19.7 / 11.7         19.7 / 11.7             19.6 / 11.4  21.1 / 12.3
``s_axis_tlast``      21.1 / 12.2  21.1 / 12.2  21.1 / 12.2    21.1 / 12.2        20.1 / 11.8   20.1 / 11.8       20.1 / 11.8         20.1 / 11.8             20.3 / 11.6  21.5 / 12.6
``s_axis_tready``     33.3 / 13.3  33.8 / 13.3  33.4 / 13.5    33.8 / 13.5        28.3 / 13.7   28.3 / 13.7       29.6 / 13.7         29.5 / 13.7             31.0 / 12.4  35.7 / 14.3
``s_axis_tuser``      24.6 / 11.1  24.6 / 11.1  24.6 / 11.1    24.6 / 11.1        23.9 / 11.9   23.9 / 11.9       23.9 / 11.9         23.9 / 11.9             25.3 / 11.2  26.2 / 11.1
``s_axis_tvalid``     26.1 / 10.7  26.1 / 10.7  26.1 / 10.7    26.1 / 10.7        10.9 / 12.6   10.9 / 12.6       10.9 / 12.6         10.9 / 12.6             26.1 / 10.4  15.7 / 11.6
``scan_in[0]``        21.5 / 12.5  21.5 / 12.5  21.5 / 12.5    21.5 / 12.5        22.6 / 13.2   22.6 / 13.2       22.6 / 13.2         22.6 / 13.2             20.7 / 11.9  21.7 / 12.6
``scan_in[1]``        18.8 / 11.0  18.9 / 11.0  18.9 / 11.0    18.9 / 11.0        22.2 / 13.1   22.2 / 13.1       22.2 / 13.1         22.2 / 13.1             17.9 / 10.5  23.5 / 13.5
``scan_in[2]``        18.6 / 10.9  18.6 / 10.9  18.6 / 10.9    18.6 / 10.9        24.4 / 14.4   24.4 / 14.4       24.4 / 14.4         24.4 / 14.4             17.7 / 10.5  19.2 / 11.5
``scan_in[3]``        18.7 / 11.3  18.7 / 11.3  18.7 / 11.3    18.7 / 11.3        24.5 / 14.5   24.5 / 14.5       24.5 / 14.5         24.5 / 14.5             22.2 / 12.9  19.1 / 11.7
``scan_in[4]``        19.5 / 11.5  19.5 / 11.5  19.5 / 11.5    19.5 / 11.5        24.1 / 14.1   24.1 / 14.1       24.1 / 14.1         24.1 / 14.1             23.0 / 13.2  19.2 / 11.7
``scan_in[5]``        20.1 / 11.7  20.1 / 11.7  20.1 / 11.7    20.1 / 11.7        25.5 / 14.8   25.5 / 14.8       25.5 / 14.8         25.5 / 14.8             21.9 / 12.8  19.8 / 12.0
``scan_in[6]``        20.3 / 11.8  20.3 / 11.8  20.3 / 11.8    20.3 / 11.8        21.9 / 12.8   21.9 / 12.8       21.9 / 12.8         21.9 / 12.8             20.4 / 11.7  20.0 / 11.8
``scan_in[7]``        7.7 / 4.5    7.7 / 4.4    7.8 / 4.5      7.7 / 4.4          7.9 / 4.5     7.9 / 4.5         7.9 / 4.6           7.9 / 4.5               7.0 / 4.1    8.2 / 4.7
``scan_out[0]``       23.9 / 12.5  23.9 / 12.5  23.9 / 12.5    23.9 / 12.5        23.3 / 12.5   23.3 / 12.5       23.3 / 12.5         23.3 / 12.5             22.2 / 11.7  22.2 / 12.3
``scan_out[1]``       20.4 / 10.8  20.7 / 10.9  21.5 / 11.3    20.7 / 10.9        24.4 / 13.0   24.4 / 13.0       24.4 / 13.0         24.4 / 13.0             21.3 / 11.2  22.5 / 12.4
``scan_out[2]``       22.1 / 11.7  22.1 / 11.8  22.1 / 11.8    22.1 / 11.8        22.4 / 12.5   22.4 / 12.5       22.4 / 12.5         22.4 / 12.5             22.3 / 11.6  21.2 / 11.5
``scan_out[3]``       21.4 / 11.5  21.4 / 11.5  21.4 / 11.5    21.4 / 11.5        23.0 / 12.7   23.0 / 12.7       23.0 / 12.7         23.0 / 12.7             22.2 / 12.1  22.6 / 12.2
``scan_out[4]``       23.3 / 12.3  23.3 / 12.3  23.3 / 12.3    23.3 / 12.3        23.2 / 12.9   23.2 / 12.9       23.2 / 12.9         23.2 / 12.9             22.8 / 12.4  21.9 / 11.9
``scan_out[5]``       21.9 / 11.7  21.9 / 11.7  21.9 / 11.7    21.9 / 11.7        23.4 / 12.9   23.4 / 12.9       23.4 / 12.9         23.4 / 12.9             25.1 / 13.2  23.3 / 12.5
``scan_out[6]``       21.9 / 11.7  21.9 / 11.7  21.9 / 11.7    21.9 / 11.7        22.8 / 12.8   22.8 / 12.8       22.8 / 12.8         22.8 / 12.8             22.1 / 11.8  22.9 / 12.4
``scan_out[7]``       10.9 / 5.4   13.5 / 6.4   14.4 / 6.8     14.5 / 6.8         12.1 / 5.9    12.1 / 5.9        12.1 / 5.9          12.1 / 5.9              11.8 / 5.7   12.3 / 6.2
====================  ===========  ===========  =============  =================  ============  ================  ==================  ======================  ===========  ===========
