# release 1.4.1 on the vxu base: SNAPSHOT bit 2 (CLEAR) and REVISION 0x00010401
# CLEAR register, APB domain: D = ~apb_reset & (snapshot_write ? apb_pwdata[2] : CLEAR)
# CLEAR register on the request's clock leaf: spare_r2_c0_SDFHx1_0, 8.9 um from its place
net eco_clear_qn
connect spare_r2_c0_SDFHx1_0 CLK clknet_leaf_0_apb_pclk
connect spare_r2_c0_SDFHx1_0 D eco_clear_d
connect spare_r2_c0_SDFHx1_0 QN eco_clear_qn
# snapshot write, inverted: the wanted flag rises: spare_r2_c0_NAND2xp5_0, 10.1 um from its place
net eco_snapshot_write_n
connect spare_r2_c0_NAND2xp5_0 A u_apb._1254_
connect spare_r2_c0_NAND2xp5_0 B u_apb._0355_
connect spare_r2_c0_NAND2xp5_0 Y eco_snapshot_write_n
# snapshot write: spare_r2_c0_INVx1_0, 11.5 um from its place
net eco_snapshot_write
connect spare_r2_c0_INVx1_0 A eco_snapshot_write_n
connect spare_r2_c0_INVx1_0 Y eco_snapshot_write
# CLEAR: spare_r2_c0_INVx1_1, 11.7 um from its place
net eco_clear_q
connect spare_r2_c0_INVx1_1 A eco_clear_qn
connect spare_r2_c0_INVx1_1 Y eco_clear_q
# CLEAR's next value, inverted: spare_r2_c0_AOI22xp5_1, 10.0 um from its place
net eco_clear_next_n
connect spare_r2_c0_AOI22xp5_1 A1 eco_snapshot_write
connect spare_r2_c0_AOI22xp5_1 A2 net4943
connect spare_r2_c0_AOI22xp5_1 B1 eco_snapshot_write_n
connect spare_r2_c0_AOI22xp5_1 B2 eco_clear_q
connect spare_r2_c0_AOI22xp5_1 Y eco_clear_next_n
# APB reset: spare_r2_c0_NOR2xp33_0, 10.5 um from its place
net eco_clear_d
connect spare_r2_c0_NOR2xp33_0 A _6015_
connect spare_r2_c0_NOR2xp33_0 B eco_clear_next_n
connect spare_r2_c0_NOR2xp33_0 Y eco_clear_d
# clearing snapshot, clk domain: clear = snapshot_capture & CLEAR
# clearing snapshot: spare_r3_c0_AND2x2_0, 4.6 um from its place
net eco_clear
connect spare_r3_c0_AND2x2_0 A net2975
connect spare_r3_c0_AND2x2_0 B eco_clear_q
connect spare_r3_c0_AND2x2_0 Y eco_clear
# clearing snapshot, inverted: spare_r3_c0_INVx1_0, 4.4 um from its place
net eco_clear_n
connect spare_r3_c0_INVx1_0 A eco_clear
connect spare_r3_c0_INVx1_0 Y eco_clear_n
# value of u_retire.count_retry_q$_DFF_P_: spare_r3_c0_INVx1_3, 4.7 um from its place
net eco_count_retry_q
connect spare_r3_c0_INVx1_3 A _4305_
connect spare_r3_c0_INVx1_3 Y eco_count_retry_q
# clearing snapshot at a retry: spare_r2_c0_AND2x2_0, 26.6 um from its place
net eco_clear_retry
connect spare_r2_c0_AND2x2_0 A eco_clear
connect spare_r2_c0_AND2x2_0 B eco_count_retry_q
connect spare_r2_c0_AND2x2_0 Y eco_clear_retry
# reset or clearing snapshot for bits 15:1 and the clock enables
# reset or clear, as the reset: spare_r3_c0_OR2x2_0, 4.6 um from its place
net eco_reset_clear_gate
connect spare_r3_c0_OR2x2_0 A u_clk_reset_sync._05_
connect spare_r3_c0_OR2x2_0 B eco_clear
connect spare_r3_c0_OR2x2_0 Y eco_reset_clear_gate
# trunk buffer: spare_r3_c0_BUFx4_0, 0.4 um from its place
net eco_reset_clear
connect spare_r3_c0_BUFx4_0 A eco_reset_clear_gate
connect spare_r3_c0_BUFx4_0 Y eco_reset_clear
# buffer of 24 loads: spare_r2_c0_BUFx4_0, 29.7 um from its place
net eco_reset_clear_0
connect spare_r2_c0_BUFx4_0 A eco_reset_clear
connect spare_r2_c0_BUFx4_0 Y eco_reset_clear_0
connect u_apb._2039_ C eco_reset_clear_0  # was the reset
connect u_apb._2061_ B eco_reset_clear_0  # was the reset
connect u_apb._2056_ B eco_reset_clear_0  # was the reset
connect u_apb._2059_ B eco_reset_clear_0  # was the reset
connect u_apb._2064_ B eco_reset_clear_0  # was the reset
connect u_apb._1917_ B eco_reset_clear_0  # was the reset
connect u_apb._2044_ B eco_reset_clear_0  # was the reset
connect u_apb._2045_ C eco_reset_clear_0  # was the reset
connect u_apb._1918_ C eco_reset_clear_0  # was the reset
connect u_apb._1892_ B eco_reset_clear_0  # was the reset
connect u_apb._2066_ B eco_reset_clear_0  # was the reset
connect u_apb._2049_ B eco_reset_clear_0  # was the reset
connect u_apb._1915_ C eco_reset_clear_0  # was the reset
connect u_apb._1912_ C eco_reset_clear_0  # was the reset
connect u_apb._2042_ C eco_reset_clear_0  # was the reset
connect u_apb._1890_ C eco_reset_clear_0  # was the reset
connect u_apb._2051_ C eco_reset_clear_0  # was the reset
connect u_apb._2054_ A eco_reset_clear_0  # was the reset
connect u_apb._2041_ B eco_reset_clear_0  # was the reset
connect u_apb._2068_ C eco_reset_clear_0  # was the reset
connect u_apb._1922_ B eco_reset_clear_0  # was the reset
connect u_apb._1887_ C eco_reset_clear_0  # was the reset
connect u_apb._1893_ C eco_reset_clear_0  # was the reset
connect u_apb._1897_ B eco_reset_clear_0  # was the reset
# buffer of 24 loads: spare_r3_c1_BUFx4_0, 32.1 um from its place
net eco_reset_clear_1
connect spare_r3_c1_BUFx4_0 A eco_reset_clear
connect spare_r3_c1_BUFx4_0 Y eco_reset_clear_1
connect u_apb._1924_ C eco_reset_clear_1  # was the reset
connect u_apb._1929_ B eco_reset_clear_1  # was the reset
connect u_apb._2012_ C eco_reset_clear_1  # was the reset
connect u_apb._2004_ C eco_reset_clear_1  # was the reset
connect u_apb._2007_ B eco_reset_clear_1  # was the reset
connect u_apb._1927_ B eco_reset_clear_1  # was the reset
connect u_apb._2028_ B eco_reset_clear_1  # was the reset
connect u_apb._2010_ B eco_reset_clear_1  # was the reset
connect u_apb._2018_ B eco_reset_clear_1  # was the reset
connect u_apb._2025_ B eco_reset_clear_1  # was the reset
connect u_apb._2020_ B eco_reset_clear_1  # was the reset
connect u_apb._2030_ B eco_reset_clear_1  # was the reset
connect u_apb._2033_ A eco_reset_clear_1  # was the reset
connect u_apb._2035_ B eco_reset_clear_1  # was the reset
connect u_apb._2015_ B eco_reset_clear_1  # was the reset
connect u_apb._2023_ B eco_reset_clear_1  # was the reset
connect u_apb._1898_ C eco_reset_clear_1  # was the reset
connect u_apb._1900_ B eco_reset_clear_1  # was the reset
connect u_apb._1901_ B eco_reset_clear_1  # was the reset
connect u_apb._1934_ B eco_reset_clear_1  # was the reset
connect u_apb._2037_ C eco_reset_clear_1  # was the reset
connect u_apb._1906_ B eco_reset_clear_1  # was the reset
connect u_apb._1937_ B eco_reset_clear_1  # was the reset
connect u_apb._1908_ B eco_reset_clear_1  # was the reset
# buffer of 24 loads: spare_r2_c1_BUFx4_0, 41.9 um from its place
net eco_reset_clear_2
connect spare_r2_c1_BUFx4_0 A eco_reset_clear
connect spare_r2_c1_BUFx4_0 Y eco_reset_clear_2
connect u_apb._1904_ B eco_reset_clear_2  # was the reset
connect u_apb._1939_ B eco_reset_clear_2  # was the reset
connect u_apb._1948_ B eco_reset_clear_2  # was the reset
connect u_apb._1952_ B eco_reset_clear_2  # was the reset
connect u_apb._1960_ A eco_reset_clear_2  # was the reset
connect u_apb._1968_ B eco_reset_clear_2  # was the reset
connect u_apb._1967_ A eco_reset_clear_2  # was the reset
connect u_apb._1949_ B eco_reset_clear_2  # was the reset
connect u_apb._1947_ B eco_reset_clear_2  # was the reset
connect u_apb._1965_ B eco_reset_clear_2  # was the reset
connect u_apb._1945_ B eco_reset_clear_2  # was the reset
connect u_apb._1954_ C eco_reset_clear_2  # was the reset
connect u_apb._1957_ B eco_reset_clear_2  # was the reset
connect u_apb._1943_ B eco_reset_clear_2  # was the reset
connect u_apb._1962_ B eco_reset_clear_2  # was the reset
connect u_apb._1846_ B eco_reset_clear_2  # was the reset
connect u_apb._1848_ B eco_reset_clear_2  # was the reset
connect u_apb._1843_ B eco_reset_clear_2  # was the reset
connect u_apb._1988_ A eco_reset_clear_2  # was the reset
connect u_apb.gen_counter[8].u_count_gate._07_ E eco_reset_clear_2  # was the reset
connect u_apb._1972_ B eco_reset_clear_2  # was the reset
connect u_apb._1970_ C eco_reset_clear_2  # was the reset
connect u_apb._1973_ C eco_reset_clear_2  # was the reset
connect u_apb._1990_ B eco_reset_clear_2  # was the reset
# buffer of 24 loads: spare_r3_c2_BUFx4_0, 47.2 um from its place
net eco_reset_clear_3
connect spare_r3_c2_BUFx4_0 A eco_reset_clear
connect spare_r3_c2_BUFx4_0 Y eco_reset_clear_3
connect u_apb._1838_ B eco_reset_clear_3  # was the reset
connect u_apb._2002_ C eco_reset_clear_3  # was the reset
connect u_apb._1836_ B eco_reset_clear_3  # was the reset
connect u_apb._2000_ B eco_reset_clear_3  # was the reset
connect u_apb._1995_ B eco_reset_clear_3  # was the reset
connect u_apb._1977_ C eco_reset_clear_3  # was the reset
connect u_apb._1993_ B eco_reset_clear_3  # was the reset
connect u_apb._1998_ A eco_reset_clear_3  # was the reset
connect u_apb._1880_ B eco_reset_clear_3  # was the reset
connect u_apb._1885_ C eco_reset_clear_3  # was the reset
connect u_apb._1877_ B eco_reset_clear_3  # was the reset
connect u_apb._1833_ C eco_reset_clear_3  # was the reset
connect u_apb._1831_ B eco_reset_clear_3  # was the reset
connect u_apb._1980_ C eco_reset_clear_3  # was the reset
connect u_apb._1985_ B eco_reset_clear_3  # was the reset
connect u_apb._1872_ B eco_reset_clear_3  # was the reset
connect u_apb._1875_ B eco_reset_clear_3  # was the reset
connect u_apb._1828_ C eco_reset_clear_3  # was the reset
connect u_apb._1870_ B eco_reset_clear_3  # was the reset
connect u_apb._1825_ C eco_reset_clear_3  # was the reset
connect u_apb._1824_ B eco_reset_clear_3  # was the reset
connect u_apb._1867_ C eco_reset_clear_3  # was the reset
connect u_apb._1854_ B eco_reset_clear_3  # was the reset
connect u_apb._1862_ B eco_reset_clear_3  # was the reset
# buffer of 22 loads: spare_r2_c2_BUFx4_0, 50.4 um from its place
net eco_reset_clear_4
connect spare_r2_c2_BUFx4_0 A eco_reset_clear
connect spare_r2_c2_BUFx4_0 Y eco_reset_clear_4
connect u_apb._1822_ C eco_reset_clear_4  # was the reset
connect u_apb._1859_ B eco_reset_clear_4  # was the reset
connect u_apb._1865_ A eco_reset_clear_4  # was the reset
connect u_apb._1857_ B eco_reset_clear_4  # was the reset
connect u_apb._1821_ A eco_reset_clear_4  # was the reset
connect u_apb._1852_ C eco_reset_clear_4  # was the reset
connect u_apb._1820_ B eco_reset_clear_4  # was the reset
connect u_apb._1785_ B eco_reset_clear_4  # was the reset
connect u_apb._1806_ B eco_reset_clear_4  # was the reset
connect u_apb._1804_ B eco_reset_clear_4  # was the reset
connect u_apb._1818_ C eco_reset_clear_4  # was the reset
connect u_apb._1787_ B eco_reset_clear_4  # was the reset
connect u_apb._1801_ C eco_reset_clear_4  # was the reset
connect u_apb._1816_ B eco_reset_clear_4  # was the reset
connect u_apb._1788_ C eco_reset_clear_4  # was the reset
connect u_apb._1811_ B eco_reset_clear_4  # was the reset
connect u_apb._1809_ B eco_reset_clear_4  # was the reset
connect u_apb._1796_ C eco_reset_clear_4  # was the reset
connect u_apb._1799_ B eco_reset_clear_4  # was the reset
connect u_apb._1793_ C eco_reset_clear_4  # was the reset
connect u_apb._1814_ B eco_reset_clear_4  # was the reset
connect u_apb._1791_ B eco_reset_clear_4  # was the reset
# reset or clear, inverted: spare_r3_c0_NOR2xp33_0, 3.4 um from its place
net eco_reset_clear_n_gate
connect spare_r3_c0_NOR2xp33_0 A u_clk_reset_sync._05_
connect spare_r3_c0_NOR2xp33_0 B eco_clear
connect spare_r3_c0_NOR2xp33_0 Y eco_reset_clear_n_gate
# trunk buffer: spare_r1_c0_BUFx4_0, 52.9 um from its place
net eco_reset_clear_n
connect spare_r1_c0_BUFx4_0 A eco_reset_clear_n_gate
connect spare_r1_c0_BUFx4_0 Y eco_reset_clear_n
# buffer of 14 loads: spare_r1_c1_BUFx4_0, 61.2 um from its place
net eco_reset_clear_n_0
connect spare_r1_c1_BUFx4_0 A eco_reset_clear_n
connect spare_r1_c1_BUFx4_0 Y eco_reset_clear_n_0
connect u_apb._1913_ C eco_reset_clear_n_0  # was the reset
connect u_apb._1919_ B eco_reset_clear_n_0  # was the reset
connect u_apb._2046_ B eco_reset_clear_n_0  # was the reset
connect u_apb._1888_ C eco_reset_clear_n_0  # was the reset
connect u_apb._1894_ B eco_reset_clear_n_0  # was the reset
connect u_apb._2005_ C eco_reset_clear_n_0  # was the reset
connect u_apb._1931_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[5].u_count_gate._10_ B eco_reset_clear_n_0  # was the reset
connect u_apb._1902_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[3].u_count_gate._10_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[7].u_count_gate._02_ B eco_reset_clear_n_0  # was the reset
connect u_apb._1909_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[0].u_count_gate._02_ B eco_reset_clear_n_0  # was the reset
connect u_apb._1940_ B eco_reset_clear_n_0  # was the reset
# buffer of 13 loads: spare_r3_c3_BUFx4_0, 72.4 um from its place
net eco_reset_clear_n_1
connect spare_r3_c3_BUFx4_0 A eco_reset_clear_n
connect spare_r3_c3_BUFx4_0 Y eco_reset_clear_n_1
connect u_apb._1963_ C eco_reset_clear_n_1  # was the reset
connect u_apb._1944_ B eco_reset_clear_n_1  # was the reset
connect u_apb.gen_counter[2].u_count_gate._08_ B eco_reset_clear_n_1  # was the reset
connect u_apb._1849_ B eco_reset_clear_n_1  # was the reset
connect u_apb._1840_ C eco_reset_clear_n_1  # was the reset
connect u_apb._1882_ B eco_reset_clear_n_1  # was the reset
connect u_apb._1975_ B eco_reset_clear_n_1  # was the reset
connect u_apb._1982_ C eco_reset_clear_n_1  # was the reset
connect u_apb.gen_counter[1].u_count_gate._10_ B eco_reset_clear_n_1  # was the reset
connect u_apb.gen_counter[8].u_count_gate._08_ B1 eco_reset_clear_n_1  # was the reset
connect u_apb.gen_counter[4].u_count_gate._10_ B eco_reset_clear_n_1  # was the reset
connect u_apb.gen_counter[6].u_count_gate._10_ B eco_reset_clear_n_1  # was the reset
connect u_apb._1853_ B eco_reset_clear_n_1  # was the reset
# bit 0: count[0] input of its NOR2 with the reset takes (clear ? ~event : count[0])
# value of u_retire.count_error_q[0]$_DFF_P_: spare_r3_c0_INVx1_2, 5.1 um from its place
net eco_count_error_q_0
connect spare_r3_c0_INVx1_2 A _4188_
connect spare_r3_c0_INVx1_2 Y eco_count_error_q_0
# value of u_retire.count_error_q[1]$_DFF_P_: spare_r3_c0_INVx1_1, 2.5 um from its place
net eco_count_error_q_1
connect spare_r3_c0_INVx1_1 A _4189_
connect spare_r3_c0_INVx1_1 Y eco_count_error_q_1
# value of u_retire.count_error_q[2]$_DFF_P_: spare_r3_c0_INVx1_4, 6.7 um from its place
net eco_count_error_q_2
connect spare_r3_c0_INVx1_4 A _4190_
connect spare_r3_c0_INVx1_4 Y eco_count_error_q_2
# value of u_retire.count_error_q[3]$_DFF_P_: spare_r2_c0_INVx1_2, 21.1 um from its place
net eco_count_error_q_3
connect spare_r2_c0_INVx1_2 A _4191_
connect spare_r2_c0_INVx1_2 Y eco_count_error_q_3
# value of u_retire.count_error_q[4]$_DFF_P_: spare_r3_c1_INVx1_0, 30.3 um from its place
net eco_count_error_q_4
connect spare_r3_c1_INVx1_0 A _4192_
connect spare_r3_c1_INVx1_0 Y eco_count_error_q_4
# value of u_retire.count_error_q[5]$_DFF_P_: spare_r2_c0_INVx1_4, 21.3 um from its place
net eco_count_error_q_5
connect spare_r2_c0_INVx1_4 A _4193_
connect spare_r2_c0_INVx1_4 Y eco_count_error_q_5
# value of u_retire.count_error_q[6]$_DFF_P_: spare_r2_c0_INVx1_3, 20.0 um from its place
net eco_count_error_q_6
connect spare_r2_c0_INVx1_3 A _4194_
connect spare_r2_c0_INVx1_3 Y eco_count_error_q_6
# value of u_retire.uncorrectable_q$_DFF_P_: spare_r3_c1_INVx1_1, 10.2 um from its place
net eco_uncorrectable_q
connect spare_r3_c1_INVx1_1 A _4304_
connect spare_r3_c1_INVx1_1 Y eco_uncorrectable_q
# counter 0 bit 0: spare_r3_c0_AOI22xp5_1, 4.3 um from its place
net eco_count0_bit0
connect spare_r3_c0_AOI22xp5_1 A1 eco_clear
connect spare_r3_c0_AOI22xp5_1 A2 eco_count_retry_q
connect spare_r3_c0_AOI22xp5_1 B1 eco_clear_n
connect spare_r3_c0_AOI22xp5_1 B2 u_apb._0289_
connect spare_r3_c0_AOI22xp5_1 Y eco_count0_bit0
connect u_apb._1942_ B eco_count0_bit0  # was count[0]
# counter 1 bit 0: spare_r3_c0_AOI22xp5_2, 3.5 um from its place
net eco_count1_bit0
connect spare_r3_c0_AOI22xp5_2 A1 eco_clear_retry
connect spare_r3_c0_AOI22xp5_2 A2 eco_count_error_q_0
connect spare_r3_c0_AOI22xp5_2 B1 eco_clear_n
connect spare_r3_c0_AOI22xp5_2 B2 u_apb._0305_
connect spare_r3_c0_AOI22xp5_2 Y eco_count1_bit0
connect u_apb._1969_ B eco_count1_bit0  # was count[0]
# counter 2 bit 0: spare_r3_c0_AOI22xp5_0, 11.8 um from its place
net eco_count2_bit0
connect spare_r3_c0_AOI22xp5_0 A1 eco_clear_retry
connect spare_r3_c0_AOI22xp5_0 A2 eco_count_error_q_1
connect spare_r3_c0_AOI22xp5_0 B1 eco_clear_n
connect spare_r3_c0_AOI22xp5_0 B2 u_apb._0273_
connect spare_r3_c0_AOI22xp5_0 Y eco_count2_bit0
connect u_apb._1911_ B eco_count2_bit0  # was count[0]
# counter 3 bit 0: spare_r2_c0_AOI22xp5_2, 29.7 um from its place
net eco_count3_bit0
connect spare_r2_c0_AOI22xp5_2 A1 eco_clear_retry
connect spare_r2_c0_AOI22xp5_2 A2 eco_count_error_q_2
connect spare_r2_c0_AOI22xp5_2 B1 eco_clear_n
connect spare_r2_c0_AOI22xp5_2 B2 net1726
connect spare_r2_c0_AOI22xp5_2 Y eco_count3_bit0
connect u_apb._2038_ B eco_count3_bit0  # was count[0]
# counter 4 bit 0: spare_r3_c1_AOI22xp5_1, 17.9 um from its place
net eco_count4_bit0
connect spare_r3_c1_AOI22xp5_1 A1 eco_clear_retry
connect spare_r3_c1_AOI22xp5_1 A2 eco_count_error_q_3
connect spare_r3_c1_AOI22xp5_1 B1 eco_clear_n
connect spare_r3_c1_AOI22xp5_1 B2 u_apb._0241_
connect spare_r3_c1_AOI22xp5_1 Y eco_count4_bit0
connect u_apb._1851_ B eco_count4_bit0  # was count[0]
# counter 5 bit 0: spare_r3_c1_AOI22xp5_2, 30.9 um from its place
net eco_count5_bit0
connect spare_r3_c1_AOI22xp5_2 A1 eco_clear_retry
connect spare_r3_c1_AOI22xp5_2 A2 eco_count_error_q_4
connect spare_r3_c1_AOI22xp5_2 B1 eco_clear_n
connect spare_r3_c1_AOI22xp5_2 B2 u_apb._0321_
connect spare_r3_c1_AOI22xp5_2 Y eco_count5_bit0
connect u_apb._2003_ B eco_count5_bit0  # was count[0]
# counter 6 bit 0: spare_r3_c1_AOI22xp5_0, 20.4 um from its place
net eco_count6_bit0
connect spare_r3_c1_AOI22xp5_0 A1 eco_clear_retry
connect spare_r3_c1_AOI22xp5_0 A2 eco_count_error_q_5
connect spare_r3_c1_AOI22xp5_0 B1 eco_clear_n
connect spare_r3_c1_AOI22xp5_0 B2 u_apb._0209_
connect spare_r3_c1_AOI22xp5_0 Y eco_count6_bit0
connect u_apb._1784_ B eco_count6_bit0  # was count[0]
# counter 7 bit 0: spare_r2_c0_AOI22xp5_0, 22.5 um from its place
net eco_count7_bit0
connect spare_r2_c0_AOI22xp5_0 A1 eco_clear_retry
connect spare_r2_c0_AOI22xp5_0 A2 eco_count_error_q_6
connect spare_r2_c0_AOI22xp5_0 B1 eco_clear_n
connect spare_r2_c0_AOI22xp5_0 B2 u_apb._0257_
connect spare_r2_c0_AOI22xp5_0 Y eco_count7_bit0
connect u_apb._1886_ B eco_count7_bit0  # was count[0]
# counter 8 bit 0: spare_r2_c1_AOI22xp5_1, 31.5 um from its place
net eco_count8_bit0
connect spare_r2_c1_AOI22xp5_1 A1 eco_clear
connect spare_r2_c1_AOI22xp5_1 A2 eco_uncorrectable_q
connect spare_r2_c1_AOI22xp5_1 B1 eco_clear_n
connect spare_r2_c1_AOI22xp5_1 B2 u_apb._0225_
connect spare_r2_c1_AOI22xp5_1 Y eco_count8_bit0
connect u_apb._1819_ B eco_count8_bit0  # was count[0]
# REVISION bit 0 to a TIEHI of the register
connect u_apb._1422_ A1 u_apb._0664_  # was u_apb.u_revision.gen_bit[0].gen_zero.u_tie, now on u_apb.u_revision.gen_bit[10].gen_one.u_tie
# spares used: AND2x2 2, AOI21xp5 0, AOI22xp5 10, BUFx2 0, BUFx4 9, INVx1 12, NAND2xp5 1, NOR2xp33 2, OAI21xp5 0, OAI22xp5 0, OR2x2 1, SDFHx1 1, XNOR2xp5 0, XOR2xp5 0
# spares left: AND2x2 22, AOI21xp5 24, AOI22xp5 62, BUFx2 24, BUFx4 15, INVx1 108, NAND2xp5 47, NOR2xp33 46, OAI21xp5 24, OAI22xp5 144, OR2x2 23, SDFHx1 95, XNOR2xp5 24, XOR2xp5 24
# reset pins moved: 118 as the reset, 27 inverted
