VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sukkur_bde
  FOREIGN sukkur_bde 0 0 ;
  CLASS BLOCK ;
  SIZE 3311.28 BY 1655.64 ;
  PIN east_rec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 833.18 3311.28 833.38 ;
    END
  END east_rec_data[10]
  PIN east_rec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 826.88 3311.28 827.08 ;
    END
  END east_rec_data[7]
  PIN east_rec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 828.98 3311.28 829.18 ;
    END
  END east_rec_data[8]
  PIN east_rec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 831.08 3311.28 831.28 ;
    END
  END east_rec_data[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  529.82 0 530.02 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  532.22 0 532.42 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  534.62 0 534.82 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  537.02 0 537.22 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  539.42 0 539.62 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  541.82 0 542.02 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  544.22 0 544.42 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  546.62 0 546.82 0.72 ;
    END
  END scan_out[7]
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1144.22 0 1144.42 0.72 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1168.22 0 1168.42 0.72 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1170.62 0 1170.82 0.72 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1146.62 0 1146.82 0.72 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1149.02 0 1149.22 0.72 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1151.42 0 1151.62 0.72 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1153.82 0 1154.02 0.72 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1156.22 0 1156.42 0.72 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1158.62 0 1158.82 0.72 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1161.02 0 1161.22 0.72 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1163.42 0 1163.62 0.72 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1165.82 0 1166.02 0.72 ;
    END
  END ahb_haddr[9]
  PIN ahb_hburst[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.62 0 30.82 0.72 ;
    END
  END ahb_hburst[0]
  PIN ahb_hburst[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  33.02 0 33.22 0.72 ;
    END
  END ahb_hburst[1]
  PIN ahb_hburst[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  35.42 0 35.62 0.72 ;
    END
  END ahb_hburst[2]
  PIN ahb_hprot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  510.62 0 510.82 0.72 ;
    END
  END ahb_hprot[0]
  PIN ahb_hprot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.02 0 513.22 0.72 ;
    END
  END ahb_hprot[1]
  PIN ahb_hprot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  515.42 0 515.62 0.72 ;
    END
  END ahb_hprot[2]
  PIN ahb_hprot[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  517.82 0 518.02 0.72 ;
    END
  END ahb_hprot[3]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  990.62 0 990.82 0.72 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1014.62 0 1014.82 0.72 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.02 0 1017.22 0.72 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1019.42 0 1019.62 0.72 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1021.82 0 1022.02 0.72 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1024.22 0 1024.42 0.72 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1026.62 0 1026.82 0.72 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1029.02 0 1029.22 0.72 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1031.42 0 1031.62 0.72 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1033.82 0 1034.02 0.72 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1036.22 0 1036.42 0.72 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  993.02 0 993.22 0.72 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1038.62 0 1038.82 0.72 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1041.02 0 1041.22 0.72 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1043.42 0 1043.62 0.72 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.82 0 1046.02 0.72 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1048.22 0 1048.42 0.72 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.62 0 1050.82 0.72 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.02 0 1053.22 0.72 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1055.42 0 1055.62 0.72 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.82 0 1058.02 0.72 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1060.22 0 1060.42 0.72 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  995.42 0 995.62 0.72 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1062.62 0 1062.82 0.72 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1065.02 0 1065.22 0.72 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  997.82 0 998.02 0.72 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1000.22 0 1000.42 0.72 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1002.62 0 1002.82 0.72 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1005.02 0 1005.22 0.72 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1007.42 0 1007.62 0.72 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1009.82 0 1010.02 0.72 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1012.22 0 1012.42 0.72 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1173.02 0 1173.22 0.72 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1175.42 0 1175.62 0.72 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1177.82 0 1178.02 0.72 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1185.02 0 1185.22 0.72 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.42 0 1187.62 0.72 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1189.82 0 1190.02 0.72 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1192.22 0 1192.42 0.72 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1180.22 0 1180.42 0.72 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1182.62 0 1182.82 0.72 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1067.42 0 1067.62 0.72 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1091.42 0 1091.62 0.72 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1093.82 0 1094.02 0.72 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1096.22 0 1096.42 0.72 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1098.62 0 1098.82 0.72 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1101.02 0 1101.22 0.72 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1103.42 0 1103.62 0.72 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1105.82 0 1106.02 0.72 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1108.22 0 1108.42 0.72 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1110.62 0 1110.82 0.72 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1113.02 0 1113.22 0.72 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1069.82 0 1070.02 0.72 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1115.42 0 1115.62 0.72 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1117.82 0 1118.02 0.72 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1120.22 0 1120.42 0.72 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1122.62 0 1122.82 0.72 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1125.02 0 1125.22 0.72 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1127.42 0 1127.62 0.72 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1129.82 0 1130.02 0.72 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1132.22 0 1132.42 0.72 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1134.62 0 1134.82 0.72 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1137.02 0 1137.22 0.72 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1072.22 0 1072.42 0.72 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1139.42 0 1139.62 0.72 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1141.82 0 1142.02 0.72 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1074.62 0 1074.82 0.72 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1077.02 0 1077.22 0.72 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1079.42 0 1079.62 0.72 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1081.82 0 1082.02 0.72 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1084.22 0 1084.42 0.72 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1086.62 0 1086.82 0.72 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1089.02 0 1089.22 0.72 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  966.62 0 966.82 0.72 ;
    END
  END ahb_hwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  988.22 0 988.42 0.72 ;
    END
  END clk
  PIN east_carrier[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 1080.98 3311.28 1081.18 ;
    END
  END east_carrier[0]
  PIN east_carrier[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 1083.08 3311.28 1083.28 ;
    END
  END east_carrier[1]
  PIN east_carrier[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 1085.18 3311.28 1085.38 ;
    END
  END east_carrier[2]
  PIN east_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 677.78 3311.28 677.98 ;
    END
  END east_i[0]
  PIN east_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 698.78 3311.28 698.98 ;
    END
  END east_i[10]
  PIN east_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 700.88 3311.28 701.08 ;
    END
  END east_i[11]
  PIN east_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 679.88 3311.28 680.08 ;
    END
  END east_i[1]
  PIN east_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 681.98 3311.28 682.18 ;
    END
  END east_i[2]
  PIN east_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 684.08 3311.28 684.28 ;
    END
  END east_i[3]
  PIN east_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 686.18 3311.28 686.38 ;
    END
  END east_i[4]
  PIN east_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 688.28 3311.28 688.48 ;
    END
  END east_i[5]
  PIN east_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 690.38 3311.28 690.58 ;
    END
  END east_i[6]
  PIN east_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 692.48 3311.28 692.68 ;
    END
  END east_i[7]
  PIN east_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 694.58 3311.28 694.78 ;
    END
  END east_i[8]
  PIN east_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 696.68 3311.28 696.88 ;
    END
  END east_i[9]
  PIN east_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 946.58 3311.28 946.78 ;
    END
  END east_q[0]
  PIN east_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 967.58 3311.28 967.78 ;
    END
  END east_q[10]
  PIN east_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 969.68 3311.28 969.88 ;
    END
  END east_q[11]
  PIN east_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 948.68 3311.28 948.88 ;
    END
  END east_q[1]
  PIN east_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 950.78 3311.28 950.98 ;
    END
  END east_q[2]
  PIN east_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 952.88 3311.28 953.08 ;
    END
  END east_q[3]
  PIN east_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 954.98 3311.28 955.18 ;
    END
  END east_q[4]
  PIN east_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 957.08 3311.28 957.28 ;
    END
  END east_q[5]
  PIN east_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 959.18 3311.28 959.38 ;
    END
  END east_q[6]
  PIN east_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 961.28 3311.28 961.48 ;
    END
  END east_q[7]
  PIN east_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 963.38 3311.28 963.58 ;
    END
  END east_q[8]
  PIN east_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 965.48 3311.28 965.68 ;
    END
  END east_q[9]
  PIN east_rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 812.18 3311.28 812.38 ;
    END
  END east_rec_data[0]
  PIN east_rec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 835.28 3311.28 835.48 ;
    END
  END east_rec_data[11]
  PIN east_rec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 837.38 3311.28 837.58 ;
    END
  END east_rec_data[12]
  PIN east_rec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 839.48 3311.28 839.68 ;
    END
  END east_rec_data[13]
  PIN east_rec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 841.58 3311.28 841.78 ;
    END
  END east_rec_data[14]
  PIN east_rec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 843.68 3311.28 843.88 ;
    END
  END east_rec_data[15]
  PIN east_rec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 845.78 3311.28 845.98 ;
    END
  END east_rec_data[16]
  PIN east_rec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 847.88 3311.28 848.08 ;
    END
  END east_rec_data[17]
  PIN east_rec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 849.98 3311.28 850.18 ;
    END
  END east_rec_data[18]
  PIN east_rec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 852.08 3311.28 852.28 ;
    END
  END east_rec_data[19]
  PIN east_rec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 814.28 3311.28 814.48 ;
    END
  END east_rec_data[1]
  PIN east_rec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 854.18 3311.28 854.38 ;
    END
  END east_rec_data[20]
  PIN east_rec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 856.28 3311.28 856.48 ;
    END
  END east_rec_data[21]
  PIN east_rec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 858.38 3311.28 858.58 ;
    END
  END east_rec_data[22]
  PIN east_rec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 860.48 3311.28 860.68 ;
    END
  END east_rec_data[23]
  PIN east_rec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 862.58 3311.28 862.78 ;
    END
  END east_rec_data[24]
  PIN east_rec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 864.68 3311.28 864.88 ;
    END
  END east_rec_data[25]
  PIN east_rec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 866.78 3311.28 866.98 ;
    END
  END east_rec_data[26]
  PIN east_rec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 868.88 3311.28 869.08 ;
    END
  END east_rec_data[27]
  PIN east_rec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 870.98 3311.28 871.18 ;
    END
  END east_rec_data[28]
  PIN east_rec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 873.08 3311.28 873.28 ;
    END
  END east_rec_data[29]
  PIN east_rec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 816.38 3311.28 816.58 ;
    END
  END east_rec_data[2]
  PIN east_rec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 875.18 3311.28 875.38 ;
    END
  END east_rec_data[30]
  PIN east_rec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 877.28 3311.28 877.48 ;
    END
  END east_rec_data[31]
  PIN east_rec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 879.38 3311.28 879.58 ;
    END
  END east_rec_data[32]
  PIN east_rec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 881.48 3311.28 881.68 ;
    END
  END east_rec_data[33]
  PIN east_rec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 883.58 3311.28 883.78 ;
    END
  END east_rec_data[34]
  PIN east_rec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 885.68 3311.28 885.88 ;
    END
  END east_rec_data[35]
  PIN east_rec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 887.78 3311.28 887.98 ;
    END
  END east_rec_data[36]
  PIN east_rec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 889.88 3311.28 890.08 ;
    END
  END east_rec_data[37]
  PIN east_rec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 891.98 3311.28 892.18 ;
    END
  END east_rec_data[38]
  PIN east_rec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 894.08 3311.28 894.28 ;
    END
  END east_rec_data[39]
  PIN east_rec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 818.48 3311.28 818.68 ;
    END
  END east_rec_data[3]
  PIN east_rec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 896.18 3311.28 896.38 ;
    END
  END east_rec_data[40]
  PIN east_rec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 898.28 3311.28 898.48 ;
    END
  END east_rec_data[41]
  PIN east_rec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 900.38 3311.28 900.58 ;
    END
  END east_rec_data[42]
  PIN east_rec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 902.48 3311.28 902.68 ;
    END
  END east_rec_data[43]
  PIN east_rec_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 904.58 3311.28 904.78 ;
    END
  END east_rec_data[44]
  PIN east_rec_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 906.68 3311.28 906.88 ;
    END
  END east_rec_data[45]
  PIN east_rec_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 908.78 3311.28 908.98 ;
    END
  END east_rec_data[46]
  PIN east_rec_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 910.88 3311.28 911.08 ;
    END
  END east_rec_data[47]
  PIN east_rec_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 912.98 3311.28 913.18 ;
    END
  END east_rec_data[48]
  PIN east_rec_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 915.08 3311.28 915.28 ;
    END
  END east_rec_data[49]
  PIN east_rec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 820.58 3311.28 820.78 ;
    END
  END east_rec_data[4]
  PIN east_rec_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 917.18 3311.28 917.38 ;
    END
  END east_rec_data[50]
  PIN east_rec_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 919.28 3311.28 919.48 ;
    END
  END east_rec_data[51]
  PIN east_rec_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 921.38 3311.28 921.58 ;
    END
  END east_rec_data[52]
  PIN east_rec_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 923.48 3311.28 923.68 ;
    END
  END east_rec_data[53]
  PIN east_rec_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 925.58 3311.28 925.78 ;
    END
  END east_rec_data[54]
  PIN east_rec_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 927.68 3311.28 927.88 ;
    END
  END east_rec_data[55]
  PIN east_rec_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 929.78 3311.28 929.98 ;
    END
  END east_rec_data[56]
  PIN east_rec_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 931.88 3311.28 932.08 ;
    END
  END east_rec_data[57]
  PIN east_rec_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 933.98 3311.28 934.18 ;
    END
  END east_rec_data[58]
  PIN east_rec_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 936.08 3311.28 936.28 ;
    END
  END east_rec_data[59]
  PIN east_rec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 822.68 3311.28 822.88 ;
    END
  END east_rec_data[5]
  PIN east_rec_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 938.18 3311.28 938.38 ;
    END
  END east_rec_data[60]
  PIN east_rec_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 940.28 3311.28 940.48 ;
    END
  END east_rec_data[61]
  PIN east_rec_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 942.38 3311.28 942.58 ;
    END
  END east_rec_data[62]
  PIN east_rec_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 944.48 3311.28 944.68 ;
    END
  END east_rec_data[63]
  PIN east_rec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 824.78 3311.28 824.98 ;
    END
  END east_rec_data[6]
  PIN east_rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 805.88 3311.28 806.08 ;
    END
  END east_rec_valid
  PIN east_slot
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 810.08 3311.28 810.28 ;
    END
  END east_slot
  PIN east_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3310.56 807.98 3311.28 808.18 ;
    END
  END east_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  985.82 0 986.02 0.72 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  983.42 0 983.62 0.72 ;
    END
  END hresetn
  PIN mbist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  981.02 0 981.22 0.72 ;
    END
  END mbist_done
  PIN mbist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  978.62 0 978.82 0.72 ;
    END
  END mbist_fail
  PIN mbist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  976.22 0 976.42 0.72 ;
    END
  END mbist_start
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  973.82 0 974.02 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  971.42 0 971.62 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.82 0 50.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  52.22 0 52.42 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  54.62 0 54.82 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  57.02 0 57.22 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  59.42 0 59.62 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 0 62.02 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  64.22 0 64.42 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  66.62 0 66.82 0.72 ;
    END
  END scan_in[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  969.02 0 969.22 0.72 ;
    END
  END test_mode
  PIN west_carrier[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 732.38 0.72 732.58 ;
    END
  END west_carrier[0]
  PIN west_carrier[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 734.48 0.72 734.68 ;
    END
  END west_carrier[1]
  PIN west_carrier[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 736.58 0.72 736.78 ;
    END
  END west_carrier[2]
  PIN west_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 738.68 0.72 738.88 ;
    END
  END west_i[0]
  PIN west_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.68 0.72 759.88 ;
    END
  END west_i[10]
  PIN west_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 761.78 0.72 761.98 ;
    END
  END west_i[11]
  PIN west_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 740.78 0.72 740.98 ;
    END
  END west_i[1]
  PIN west_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.88 0.72 743.08 ;
    END
  END west_i[2]
  PIN west_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.98 0.72 745.18 ;
    END
  END west_i[3]
  PIN west_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.08 0.72 747.28 ;
    END
  END west_i[4]
  PIN west_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 749.18 0.72 749.38 ;
    END
  END west_i[5]
  PIN west_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 751.28 0.72 751.48 ;
    END
  END west_i[6]
  PIN west_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 753.38 0.72 753.58 ;
    END
  END west_i[7]
  PIN west_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.48 0.72 755.68 ;
    END
  END west_i[8]
  PIN west_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 757.58 0.72 757.78 ;
    END
  END west_i[9]
  PIN west_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.88 0.72 764.08 ;
    END
  END west_q[0]
  PIN west_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.88 0.72 785.08 ;
    END
  END west_q[10]
  PIN west_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.98 0.72 787.18 ;
    END
  END west_q[11]
  PIN west_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.98 0.72 766.18 ;
    END
  END west_q[1]
  PIN west_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.08 0.72 768.28 ;
    END
  END west_q[2]
  PIN west_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 770.18 0.72 770.38 ;
    END
  END west_q[3]
  PIN west_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.28 0.72 772.48 ;
    END
  END west_q[4]
  PIN west_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.38 0.72 774.58 ;
    END
  END west_q[5]
  PIN west_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.48 0.72 776.68 ;
    END
  END west_q[6]
  PIN west_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 778.58 0.72 778.78 ;
    END
  END west_q[7]
  PIN west_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 780.68 0.72 780.88 ;
    END
  END west_q[8]
  PIN west_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.78 0.72 782.98 ;
    END
  END west_q[9]
  PIN west_slot
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 730.28 0.72 730.48 ;
    END
  END west_slot
  PIN west_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 728.18 0.72 728.38 ;
    END
  END west_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2751.9 1631.08 2766.9 1655.64 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1648.14 1631.08 1663.14 1655.64 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  544.38 1631.08 559.38 1655.64 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2751.9 0 2766.9 29.56 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1648.14 0 1663.14 29.56 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  544.38 0 559.38 29.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2711.9 1611.08 2726.9 1655.64 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1608.14 1611.08 1623.14 1655.64 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  504.38 1611.08 519.38 1655.64 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2711.9 0 2726.9 9.56 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1608.14 0 1623.14 9.56 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  504.38 0 519.38 9.56 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 3311.28 1655.64 ;
    LAYER Metal2 ;
     RECT  0 0 3311.28 1655.64 ;
    LAYER Metal3 ;
     RECT  0 0 3311.28 1655.64 ;
    LAYER Metal4 ;
     RECT  0 0 3311.28 1655.64 ;
    LAYER Metal5 ;
     RECT  0 0 3311.28 1655.64 ;
    LAYER TopMetal1 ;
     RECT  0 0 3311.28 1655.64 ;
    LAYER TopMetal2 ;
     RECT  0 0 3311.28 1655.64 ;
  END
END sukkur_bde
END LIBRARY
