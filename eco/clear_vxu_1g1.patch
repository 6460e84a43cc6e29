# release 1.4.1 on the vxu_1g1 base: SNAPSHOT bit 2 (CLEAR) and REVISION 0x00010401
# CLEAR register, APB domain: D = ~apb_reset & (snapshot_write ? apb_pwdata[2] : CLEAR)
# CLEAR register on the request's clock leaf: spare_r2_c0_SDFHx1_0, 9.6 um from its place
net eco_clear_qn
connect spare_r2_c0_SDFHx1_0 CLK clknet_leaf_0_apb_pclk
connect spare_r2_c0_SDFHx1_0 D eco_clear_d
connect spare_r2_c0_SDFHx1_0 QN eco_clear_qn
# snapshot write, inverted: the wanted flag rises: spare_r2_c0_NAND2xp5_0, 10.7 um from its place
net eco_snapshot_write_n
connect spare_r2_c0_NAND2xp5_0 A u_apb._1259_
connect spare_r2_c0_NAND2xp5_0 B u_apb._0355_
connect spare_r2_c0_NAND2xp5_0 Y eco_snapshot_write_n
# snapshot write: spare_r2_c0_INVx1_0, 11.2 um from its place
net eco_snapshot_write
connect spare_r2_c0_INVx1_0 A eco_snapshot_write_n
connect spare_r2_c0_INVx1_0 Y eco_snapshot_write
# CLEAR: spare_r2_c0_INVx1_1, 11.3 um from its place
net eco_clear_q
connect spare_r2_c0_INVx1_1 A eco_clear_qn
connect spare_r2_c0_INVx1_1 Y eco_clear_q
# CLEAR's next value, inverted: spare_r2_c0_AOI22xp5_1, 10.0 um from its place
net eco_clear_next_n
connect spare_r2_c0_AOI22xp5_1 A1 eco_snapshot_write
connect spare_r2_c0_AOI22xp5_1 A2 net5151
connect spare_r2_c0_AOI22xp5_1 B1 eco_snapshot_write_n
connect spare_r2_c0_AOI22xp5_1 B2 eco_clear_q
connect spare_r2_c0_AOI22xp5_1 Y eco_clear_next_n
# APB reset: spare_r2_c0_NOR2xp33_0, 10.5 um from its place
net eco_clear_d
connect spare_r2_c0_NOR2xp33_0 A _6031_
connect spare_r2_c0_NOR2xp33_0 B eco_clear_next_n
connect spare_r2_c0_NOR2xp33_0 Y eco_clear_d
# clearing snapshot, clk domain: clear = snapshot_capture & CLEAR
# clearing snapshot: spare_r2_c0_AND2x2_0, 14.7 um from its place
net eco_clear
connect spare_r2_c0_AND2x2_0 A net3127
connect spare_r2_c0_AND2x2_0 B eco_clear_q
connect spare_r2_c0_AND2x2_0 Y eco_clear
# clearing snapshot, inverted: spare_r2_c0_INVx1_2, 13.9 um from its place
net eco_clear_n
connect spare_r2_c0_INVx1_2 A eco_clear
connect spare_r2_c0_INVx1_2 Y eco_clear_n
# value of u_retire.count_retry_q$_DFF_P_: spare_r2_c0_INVx1_3, 2.5 um from its place
net eco_count_retry_q
connect spare_r2_c0_INVx1_3 A _4305_
connect spare_r2_c0_INVx1_3 Y eco_count_retry_q
# clearing snapshot at a retry: spare_r1_c0_AND2x2_0, 15.0 um from its place
net eco_clear_retry
connect spare_r1_c0_AND2x2_0 A eco_clear
connect spare_r1_c0_AND2x2_0 B eco_count_retry_q
connect spare_r1_c0_AND2x2_0 Y eco_clear_retry
# reset or clearing snapshot for bits 15:1 and the clock enables
# reset or clear, as the reset: spare_r2_c0_OR2x2_0, 14.9 um from its place
net eco_reset_clear_gate
connect spare_r2_c0_OR2x2_0 A _4816_
connect spare_r2_c0_OR2x2_0 B eco_clear
connect spare_r2_c0_OR2x2_0 Y eco_reset_clear_gate
# trunk buffer: spare_r2_c0_BUFx4_0, 0.7 um from its place
net eco_reset_clear
connect spare_r2_c0_BUFx4_0 A eco_reset_clear_gate
connect spare_r2_c0_BUFx4_0 Y eco_reset_clear
# buffer of 23 loads: spare_r1_c0_BUFx4_0, 15.8 um from its place
net eco_reset_clear_0
connect spare_r1_c0_BUFx4_0 A eco_reset_clear
connect spare_r1_c0_BUFx4_0 Y eco_reset_clear_0
connect u_apb._1875_ C eco_reset_clear_0  # was the reset
connect u_apb._1877_ B eco_reset_clear_0  # was the reset
connect u_apb._1876_ B eco_reset_clear_0  # was the reset
connect u_apb._1878_ C eco_reset_clear_0  # was the reset
connect u_apb._1843_ B eco_reset_clear_0  # was the reset
connect u_apb._1844_ B eco_reset_clear_0  # was the reset
connect u_apb._1898_ B eco_reset_clear_0  # was the reset
connect u_apb._1845_ C eco_reset_clear_0  # was the reset
connect u_apb._1896_ B eco_reset_clear_0  # was the reset
connect u_apb._1901_ B eco_reset_clear_0  # was the reset
connect u_apb._1906_ C eco_reset_clear_0  # was the reset
connect u_apb.gen_counter[4].u_count_gate._07_ D eco_reset_clear_0  # was the reset
connect u_apb._1893_ B eco_reset_clear_0  # was the reset
connect u_apb._1881_ B eco_reset_clear_0  # was the reset
connect u_apb._1873_ C eco_reset_clear_0  # was the reset
connect u_apb._1891_ B eco_reset_clear_0  # was the reset
connect u_apb._1872_ A eco_reset_clear_0  # was the reset
connect u_apb._1846_ B eco_reset_clear_0  # was the reset
connect u_apb._1883_ C eco_reset_clear_0  # was the reset
connect u_apb._1847_ C eco_reset_clear_0  # was the reset
connect u_apb._1888_ C eco_reset_clear_0  # was the reset
connect u_apb._1868_ B eco_reset_clear_0  # was the reset
connect u_apb._1953_ B eco_reset_clear_0  # was the reset
# buffer of 23 loads: spare_r2_c1_BUFx4_0, 32.5 um from its place
net eco_reset_clear_1
connect spare_r2_c1_BUFx4_0 A eco_reset_clear
connect spare_r2_c1_BUFx4_0 Y eco_reset_clear_1
connect u_apb._1950_ B eco_reset_clear_1  # was the reset
connect u_apb._1850_ C eco_reset_clear_1  # was the reset
connect u_apb.gen_counter[8].u_count_gate._07_ E eco_reset_clear_1  # was the reset
connect u_apb._1886_ A eco_reset_clear_1  # was the reset
connect u_apb._1955_ B eco_reset_clear_1  # was the reset
connect u_apb._1943_ B eco_reset_clear_1  # was the reset
connect u_apb._1948_ B eco_reset_clear_1  # was the reset
connect u_apb._1865_ B eco_reset_clear_1  # was the reset
connect u_apb._1941_ B eco_reset_clear_1  # was the reset
connect u_apb._1935_ B eco_reset_clear_1  # was the reset
connect u_apb._1942_ C eco_reset_clear_1  # was the reset
connect u_apb._1853_ B eco_reset_clear_1  # was the reset
connect u_apb._1855_ C eco_reset_clear_1  # was the reset
connect u_apb._1863_ B eco_reset_clear_1  # was the reset
connect u_apb._1945_ C eco_reset_clear_1  # was the reset
connect u_apb._1958_ B eco_reset_clear_1  # was the reset
connect u_apb._1860_ B eco_reset_clear_1  # was the reset
connect u_apb._1933_ C eco_reset_clear_1  # was the reset
connect u_apb._1936_ C eco_reset_clear_1  # was the reset
connect u_apb._1858_ A eco_reset_clear_1  # was the reset
connect u_apb._1940_ B eco_reset_clear_1  # was the reset
connect u_apb.gen_counter[2].u_count_gate._07_ D eco_reset_clear_1  # was the reset
connect u_apb._1963_ C eco_reset_clear_1  # was the reset
# buffer of 23 loads: spare_r1_c1_BUFx4_0, 33.0 um from its place
net eco_reset_clear_2
connect spare_r1_c1_BUFx4_0 A eco_reset_clear
connect spare_r1_c1_BUFx4_0 Y eco_reset_clear_2
connect u_apb._2033_ B eco_reset_clear_2  # was the reset
connect u_apb._2036_ B eco_reset_clear_2  # was the reset
connect u_apb._2034_ C eco_reset_clear_2  # was the reset
connect u_apb._1908_ C eco_reset_clear_2  # was the reset
connect u_apb._2048_ B eco_reset_clear_2  # was the reset
connect u_apb._2037_ C eco_reset_clear_2  # was the reset
connect u_apb._2031_ B eco_reset_clear_2  # was the reset
connect u_apb._2053_ C eco_reset_clear_2  # was the reset
connect u_apb.gen_counter[5].u_count_gate._07_ D eco_reset_clear_2  # was the reset
connect u_apb._1910_ B eco_reset_clear_2  # was the reset
connect u_apb._1911_ C eco_reset_clear_2  # was the reset
connect u_apb._2045_ B eco_reset_clear_2  # was the reset
connect u_apb._1923_ B eco_reset_clear_2  # was the reset
connect u_apb._2030_ C eco_reset_clear_2  # was the reset
connect u_apb._2040_ B eco_reset_clear_2  # was the reset
connect u_apb._1921_ B eco_reset_clear_2  # was the reset
connect u_apb._1965_ B eco_reset_clear_2  # was the reset
connect u_apb._1920_ B eco_reset_clear_2  # was the reset
connect u_apb._1967_ B eco_reset_clear_2  # was the reset
connect u_apb._1994_ B eco_reset_clear_2  # was the reset
connect u_apb._1996_ C eco_reset_clear_2  # was the reset
connect u_apb._1968_ C eco_reset_clear_2  # was the reset
connect u_apb._1992_ C eco_reset_clear_2  # was the reset
# buffer of 23 loads: spare_r3_c0_BUFx4_0, 33.3 um from its place
net eco_reset_clear_3
connect spare_r3_c0_BUFx4_0 A eco_reset_clear
connect spare_r3_c0_BUFx4_0 Y eco_reset_clear_3
connect u_apb._2043_ B eco_reset_clear_3  # was the reset
connect u_apb._2038_ B eco_reset_clear_3  # was the reset
connect u_apb._1914_ C eco_reset_clear_3  # was the reset
connect u_apb._1912_ B eco_reset_clear_3  # was the reset
connect u_apb._1917_ C eco_reset_clear_3  # was the reset
connect u_apb._1919_ B eco_reset_clear_3  # was the reset
connect u_apb._1916_ A eco_reset_clear_3  # was the reset
connect u_apb._1970_ B eco_reset_clear_3  # was the reset
connect u_apb._2001_ B eco_reset_clear_3  # was the reset
connect u_apb._2009_ B eco_reset_clear_3  # was the reset
connect u_apb._2029_ B eco_reset_clear_3  # was the reset
connect u_apb._1913_ B eco_reset_clear_3  # was the reset
connect u_apb._1926_ B eco_reset_clear_3  # was the reset
connect u_apb._2003_ C eco_reset_clear_3  # was the reset
connect u_apb._2028_ C eco_reset_clear_3  # was the reset
connect u_apb.gen_counter[7].u_count_gate._07_ D eco_reset_clear_3  # was the reset
connect u_apb._1989_ B eco_reset_clear_3  # was the reset
connect u_apb._2010_ C eco_reset_clear_3  # was the reset
connect u_apb._1931_ C eco_reset_clear_3  # was the reset
connect u_apb._1990_ B eco_reset_clear_3  # was the reset
connect u_apb._2064_ C eco_reset_clear_3  # was the reset
connect u_apb._1971_ C eco_reset_clear_3  # was the reset
connect u_apb._2025_ B eco_reset_clear_3  # was the reset
# buffer of 23 loads: spare_r0_c0_BUFx4_0, 40.4 um from its place
net eco_reset_clear_4
connect spare_r0_c0_BUFx4_0 A eco_reset_clear
connect spare_r0_c0_BUFx4_0 Y eco_reset_clear_4
connect u_apb._2086_ C eco_reset_clear_4  # was the reset
connect u_apb._2084_ B eco_reset_clear_4  # was the reset
connect u_apb._1987_ C eco_reset_clear_4  # was the reset
connect u_apb._1986_ B eco_reset_clear_4  # was the reset
connect u_apb._2055_ C eco_reset_clear_4  # was the reset
connect u_apb._2057_ B eco_reset_clear_4  # was the reset
connect u_apb._2059_ B eco_reset_clear_4  # was the reset
connect u_apb._2058_ C eco_reset_clear_4  # was the reset
connect u_apb._2067_ B eco_reset_clear_4  # was the reset
connect u_apb._2013_ B eco_reset_clear_4  # was the reset
connect u_apb.gen_counter[1].u_count_gate._07_ D eco_reset_clear_4  # was the reset
connect u_apb._1979_ C eco_reset_clear_4  # was the reset
connect u_apb._2026_ C eco_reset_clear_4  # was the reset
connect u_apb.gen_counter[3].u_count_gate._07_ D eco_reset_clear_4  # was the reset
connect u_apb._2069_ C eco_reset_clear_4  # was the reset
connect u_apb._2062_ B eco_reset_clear_4  # was the reset
connect u_apb._2021_ B eco_reset_clear_4  # was the reset
connect u_apb._1974_ C eco_reset_clear_4  # was the reset
connect u_apb._2011_ B eco_reset_clear_4  # was the reset
connect u_apb._1837_ B eco_reset_clear_4  # was the reset
connect u_apb._1839_ B eco_reset_clear_4  # was the reset
connect u_apb._1977_ B eco_reset_clear_4  # was the reset
connect u_apb._1982_ B eco_reset_clear_4  # was the reset
# buffer of 21 loads: spare_r3_c1_BUFx4_0, 45.5 um from its place
net eco_reset_clear_5
connect spare_r3_c1_BUFx4_0 A eco_reset_clear
connect spare_r3_c1_BUFx4_0 Y eco_reset_clear_5
connect u_apb._2072_ B eco_reset_clear_5  # was the reset
connect u_apb._2018_ B eco_reset_clear_5  # was the reset
connect u_apb._2074_ B eco_reset_clear_5  # was the reset
connect u_apb._1981_ B eco_reset_clear_5  # was the reset
connect u_apb._2016_ B eco_reset_clear_5  # was the reset
connect u_apb._2079_ B eco_reset_clear_5  # was the reset
connect u_apb._2077_ B eco_reset_clear_5  # was the reset
connect u_apb.gen_counter[6].u_count_gate._07_ D eco_reset_clear_5  # was the reset
connect u_apb._1834_ B eco_reset_clear_5  # was the reset
connect u_apb._2082_ B eco_reset_clear_5  # was the reset
connect u_apb._1832_ B eco_reset_clear_5  # was the reset
connect u_apb._1814_ C eco_reset_clear_5  # was the reset
connect u_apb._1817_ B eco_reset_clear_5  # was the reset
connect u_apb._1829_ B eco_reset_clear_5  # was the reset
connect u_apb._1819_ C eco_reset_clear_5  # was the reset
connect u_apb._1827_ B eco_reset_clear_5  # was the reset
connect u_apb._1810_ C eco_reset_clear_5  # was the reset
connect u_apb._1811_ B eco_reset_clear_5  # was the reset
connect u_apb._1824_ C eco_reset_clear_5  # was the reset
connect u_apb._1813_ B eco_reset_clear_5  # was the reset
connect u_apb._1822_ A eco_reset_clear_5  # was the reset
# reset or clear, inverted: spare_r2_c0_NOR2xp33_1, 14.1 um from its place
net eco_reset_clear_n_gate
connect spare_r2_c0_NOR2xp33_1 A _4816_
connect spare_r2_c0_NOR2xp33_1 B eco_clear
connect spare_r2_c0_NOR2xp33_1 Y eco_reset_clear_n_gate
# trunk buffer: spare_r2_c2_BUFx4_0, 48.9 um from its place
net eco_reset_clear_n
connect spare_r2_c2_BUFx4_0 A eco_reset_clear_n_gate
connect spare_r2_c2_BUFx4_0 Y eco_reset_clear_n
# buffer of 23 loads: spare_r0_c1_BUFx4_0, 52.5 um from its place
net eco_reset_clear_n_0
connect spare_r0_c1_BUFx4_0 A eco_reset_clear_n
connect spare_r0_c1_BUFx4_0 Y eco_reset_clear_n_0
connect u_apb._1904_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[8].u_count_gate._08_ B2 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[4].u_count_gate._08_ B1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[4].u_count_gate._08_ C1 eco_reset_clear_n_0  # was the reset
connect u_apb._1961_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[2].u_count_gate._08_ B1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[2].u_count_gate._08_ C1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[5].u_count_gate._08_ B1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[5].u_count_gate._08_ C1 eco_reset_clear_n_0  # was the reset
connect u_apb._2051_ B eco_reset_clear_n_0  # was the reset
connect u_apb._1997_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[7].u_count_gate._08_ B1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[7].u_count_gate._08_ C1 eco_reset_clear_n_0  # was the reset
connect u_apb._1929_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[1].u_count_gate._08_ B1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[1].u_count_gate._08_ C1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[0].u_count_gate._02_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[3].u_count_gate._08_ B1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[3].u_count_gate._08_ C1 eco_reset_clear_n_0  # was the reset
connect u_apb._1840_ B eco_reset_clear_n_0  # was the reset
connect u_apb._1983_ B eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[6].u_count_gate._08_ B1 eco_reset_clear_n_0  # was the reset
connect u_apb.gen_counter[6].u_count_gate._08_ C1 eco_reset_clear_n_0  # was the reset
# bit 0: count[0] input of its NOR2 with the reset takes (clear ? ~event : count[0])
# value of u_retire.count_error_q[0]$_DFF_P_: spare_r2_c0_INVx1_4, 4.9 um from its place
net eco_count_error_q_0
connect spare_r2_c0_INVx1_4 A _4188_
connect spare_r2_c0_INVx1_4 Y eco_count_error_q_0
# value of u_retire.count_error_q[1]$_DFF_P_: spare_r3_c0_INVx1_0, 20.7 um from its place
net eco_count_error_q_1
connect spare_r3_c0_INVx1_0 A _4189_
connect spare_r3_c0_INVx1_0 Y eco_count_error_q_1
# value of u_retire.count_error_q[2]$_DFF_P_: spare_r2_c1_INVx1_0, 20.3 um from its place
net eco_count_error_q_2
connect spare_r2_c1_INVx1_0 A _4190_
connect spare_r2_c1_INVx1_0 Y eco_count_error_q_2
# value of u_retire.count_error_q[3]$_DFF_P_: spare_r2_c1_INVx1_1, 22.1 um from its place
net eco_count_error_q_3
connect spare_r2_c1_INVx1_1 A _4191_
connect spare_r2_c1_INVx1_1 Y eco_count_error_q_3
# value of u_retire.count_error_q[4]$_DFF_P_: spare_r2_c1_INVx1_2, 22.1 um from its place
net eco_count_error_q_4
connect spare_r2_c1_INVx1_2 A _4192_
connect spare_r2_c1_INVx1_2 Y eco_count_error_q_4
# value of u_retire.count_error_q[5]$_DFF_P_: spare_r2_c1_INVx1_3, 22.6 um from its place
net eco_count_error_q_5
connect spare_r2_c1_INVx1_3 A _4193_
connect spare_r2_c1_INVx1_3 Y eco_count_error_q_5
# value of u_retire.count_error_q[6]$_DFF_P_: spare_r3_c0_INVx1_4, 23.5 um from its place
net eco_count_error_q_6
connect spare_r3_c0_INVx1_4 A _4194_
connect spare_r3_c0_INVx1_4 Y eco_count_error_q_6
# value of u_retire.uncorrectable_q$_DFF_P_: spare_r2_c1_INVx1_4, 14.7 um from its place
net eco_uncorrectable_q
connect spare_r2_c1_INVx1_4 A _4304_
connect spare_r2_c1_INVx1_4 Y eco_uncorrectable_q
# counter 0 bit 0: spare_r1_c0_AOI22xp5_1, 13.5 um from its place
net eco_count0_bit0
connect spare_r1_c0_AOI22xp5_1 A1 eco_clear
connect spare_r1_c0_AOI22xp5_1 A2 eco_count_retry_q
connect spare_r1_c0_AOI22xp5_1 B1 eco_clear_n
connect spare_r1_c0_AOI22xp5_1 B2 u_apb._0289_
connect spare_r1_c0_AOI22xp5_1 Y eco_count0_bit0
connect u_apb._1964_ B eco_count0_bit0  # was count[0]
# counter 1 bit 0: spare_r2_c0_AOI22xp5_2, 11.5 um from its place
net eco_count1_bit0
connect spare_r2_c0_AOI22xp5_2 A1 eco_clear_retry
connect spare_r2_c0_AOI22xp5_2 A2 eco_count_error_q_0
connect spare_r2_c0_AOI22xp5_2 B1 eco_clear_n
connect spare_r2_c0_AOI22xp5_2 B2 u_apb._0305_
connect spare_r2_c0_AOI22xp5_2 Y eco_count1_bit0
connect u_apb._1991_ B eco_count1_bit0  # was count[0]
# counter 2 bit 0: spare_r2_c0_AOI22xp5_0, 8.8 um from its place
net eco_count2_bit0
connect spare_r2_c0_AOI22xp5_0 A1 eco_clear_retry
connect spare_r2_c0_AOI22xp5_0 A2 eco_count_error_q_1
connect spare_r2_c0_AOI22xp5_0 B1 eco_clear_n
connect spare_r2_c0_AOI22xp5_0 B2 u_apb._0273_
connect spare_r2_c0_AOI22xp5_0 Y eco_count2_bit0
connect u_apb._1932_ B eco_count2_bit0  # was count[0]
# counter 3 bit 0: spare_r1_c0_AOI22xp5_2, 4.9 um from its place
net eco_count3_bit0
connect spare_r1_c0_AOI22xp5_2 A1 eco_clear_retry
connect spare_r1_c0_AOI22xp5_2 A2 eco_count_error_q_2
connect spare_r1_c0_AOI22xp5_2 B1 eco_clear_n
connect spare_r1_c0_AOI22xp5_2 B2 u_apb._0337_
connect spare_r1_c0_AOI22xp5_2 Y eco_count3_bit0
connect u_apb._2054_ B eco_count3_bit0  # was count[0]
# counter 4 bit 0: spare_r1_c0_AOI22xp5_0, 16.5 um from its place
net eco_count4_bit0
connect spare_r1_c0_AOI22xp5_0 A1 eco_clear_retry
connect spare_r1_c0_AOI22xp5_0 A2 eco_count_error_q_3
connect spare_r1_c0_AOI22xp5_0 B1 eco_clear_n
connect spare_r1_c0_AOI22xp5_0 B2 u_apb._0241_
connect spare_r1_c0_AOI22xp5_0 Y eco_count4_bit0
connect u_apb._1874_ B eco_count4_bit0  # was count[0]
# counter 5 bit 0: spare_r1_c1_AOI22xp5_1, 26.9 um from its place
net eco_count5_bit0
connect spare_r1_c1_AOI22xp5_1 A1 eco_clear_retry
connect spare_r1_c1_AOI22xp5_1 A2 eco_count_error_q_4
connect spare_r1_c1_AOI22xp5_1 B1 eco_clear_n
connect spare_r1_c1_AOI22xp5_1 B2 u_apb._0321_
connect spare_r1_c1_AOI22xp5_1 Y eco_count5_bit0
connect u_apb._2027_ B eco_count5_bit0  # was count[0]
# counter 6 bit 0: spare_r1_c1_AOI22xp5_2, 24.0 um from its place
net eco_count6_bit0
connect spare_r1_c1_AOI22xp5_2 A1 eco_clear_retry
connect spare_r1_c1_AOI22xp5_2 A2 eco_count_error_q_5
connect spare_r1_c1_AOI22xp5_2 B1 eco_clear_n
connect spare_r1_c1_AOI22xp5_2 B2 u_apb._0209_
connect spare_r1_c1_AOI22xp5_2 Y eco_count6_bit0
connect u_apb._1809_ B eco_count6_bit0  # was count[0]
# counter 7 bit 0: spare_r3_c0_AOI22xp5_1, 24.7 um from its place
net eco_count7_bit0
connect spare_r3_c0_AOI22xp5_1 A1 eco_clear_retry
connect spare_r3_c0_AOI22xp5_1 A2 eco_count_error_q_6
connect spare_r3_c0_AOI22xp5_1 B1 eco_clear_n
connect spare_r3_c0_AOI22xp5_1 B2 u_apb._0257_
connect spare_r3_c0_AOI22xp5_1 Y eco_count7_bit0
connect u_apb._1907_ B eco_count7_bit0  # was count[0]
# counter 8 bit 0: spare_r2_c1_AOI22xp5_1, 36.6 um from its place
net eco_count8_bit0
connect spare_r2_c1_AOI22xp5_1 A1 eco_clear
connect spare_r2_c1_AOI22xp5_1 A2 eco_uncorrectable_q
connect spare_r2_c1_AOI22xp5_1 B1 eco_clear_n
connect spare_r2_c1_AOI22xp5_1 B2 u_apb._0225_
connect spare_r2_c1_AOI22xp5_1 Y eco_count8_bit0
connect u_apb._1842_ B eco_count8_bit0  # was count[0]
# REVISION bit 0 to a TIEHI of the register
connect u_apb._1487_ A1 u_apb._0568_  # was u_apb.u_revision.gen_bit[0].gen_zero.u_tie, now on u_apb.u_revision.gen_bit[10].gen_one.u_tie
# spares used: AND2x2 2, AOI21xp5 0, AOI22xp5 10, BUFx2 0, BUFx4 9, INVx1 12, NAND2xp5 1, NOR2xp33 2, OAI21xp5 0, OAI22xp5 0, OR2x2 1, SDFHx1 1, XNOR2xp5 0, XOR2xp5 0
# spares left: AND2x2 22, AOI21xp5 24, AOI22xp5 62, BUFx2 24, BUFx4 15, INVx1 108, NAND2xp5 47, NOR2xp33 46, OAI21xp5 24, OAI22xp5 144, OR2x2 23, SDFHx1 95, XNOR2xp5 24, XOR2xp5 24
# reset pins moved: 136 as the reset, 23 inverted
