s/reg_wdata\[0\]/reg_wdata_swap/g
s/reg_wdata\[1\]/reg_wdata[0]/g
s/reg_wdata_swap/reg_wdata[1]/g
