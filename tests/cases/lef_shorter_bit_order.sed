# bits 3 and 4 of apb_pwdata trade places on the west edge
s/apb_pwdata\[3\]/apb_pwdata_swap/g
s/apb_pwdata\[4\]/apb_pwdata[3]/g
s/apb_pwdata_swap/apb_pwdata[4]/g
