/* written by tests/cases/views_cases.py */
library (krabi_rlic_func_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;
  voltage_map(VDD, 1.20);
  voltage_map(VSS, 0.0);
  type ("cmd_data") {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type ("sts_data") {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type ("sym_data") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("dm_req_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 14;
    bit_from : 13;
    bit_to : 0;
  }
  type ("dm_rsp_data") {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type ("fe_data") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  cell ("krabi_rlic") {
    area : 6000;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("clk_fe") {
      direction : input;
      clock : true;
    }
    pin("rst_core_n") {
      direction : input;
    }
    pin("rst_fe_n") {
      direction : input;
    }
    pin("cmd_valid") {
      direction : input;
    }
    pin("cmd_ready") {
      direction : output;
    }
    bus("cmd_data") {
      bus_type : cmd_data;
      direction : input;
      pin("cmd_data[0]") {
        direction : input;
      }
      pin("cmd_data[1]") {
        direction : input;
      }
      pin("cmd_data[2]") {
        direction : input;
      }
      pin("cmd_data[3]") {
        direction : input;
      }
      pin("cmd_data[4]") {
        direction : input;
      }
      pin("cmd_data[5]") {
        direction : input;
      }
      pin("cmd_data[6]") {
        direction : input;
      }
      pin("cmd_data[7]") {
        direction : input;
      }
      pin("cmd_data[8]") {
        direction : input;
      }
      pin("cmd_data[9]") {
        direction : input;
      }
      pin("cmd_data[10]") {
        direction : input;
      }
      pin("cmd_data[11]") {
        direction : input;
      }
      pin("cmd_data[12]") {
        direction : input;
      }
      pin("cmd_data[13]") {
        direction : input;
      }
      pin("cmd_data[14]") {
        direction : input;
      }
      pin("cmd_data[15]") {
        direction : input;
      }
      pin("cmd_data[16]") {
        direction : input;
      }
      pin("cmd_data[17]") {
        direction : input;
      }
      pin("cmd_data[18]") {
        direction : input;
      }
      pin("cmd_data[19]") {
        direction : input;
      }
      pin("cmd_data[20]") {
        direction : input;
      }
      pin("cmd_data[21]") {
        direction : input;
      }
      pin("cmd_data[22]") {
        direction : input;
      }
      pin("cmd_data[23]") {
        direction : input;
      }
      pin("cmd_data[24]") {
        direction : input;
      }
      pin("cmd_data[25]") {
        direction : input;
      }
      pin("cmd_data[26]") {
        direction : input;
      }
      pin("cmd_data[27]") {
        direction : input;
      }
      pin("cmd_data[28]") {
        direction : input;
      }
      pin("cmd_data[29]") {
        direction : input;
      }
      pin("cmd_data[30]") {
        direction : input;
      }
      pin("cmd_data[31]") {
        direction : input;
      }
      pin("cmd_data[32]") {
        direction : input;
      }
      pin("cmd_data[33]") {
        direction : input;
      }
      pin("cmd_data[34]") {
        direction : input;
      }
      pin("cmd_data[35]") {
        direction : input;
      }
      pin("cmd_data[36]") {
        direction : input;
      }
      pin("cmd_data[37]") {
        direction : input;
      }
      pin("cmd_data[38]") {
        direction : input;
      }
      pin("cmd_data[39]") {
        direction : input;
      }
      pin("cmd_data[40]") {
        direction : input;
      }
      pin("cmd_data[41]") {
        direction : input;
      }
      pin("cmd_data[42]") {
        direction : input;
      }
      pin("cmd_data[43]") {
        direction : input;
      }
      pin("cmd_data[44]") {
        direction : input;
      }
      pin("cmd_data[45]") {
        direction : input;
      }
      pin("cmd_data[46]") {
        direction : input;
      }
      pin("cmd_data[47]") {
        direction : input;
      }
      pin("cmd_data[48]") {
        direction : input;
      }
      pin("cmd_data[49]") {
        direction : input;
      }
      pin("cmd_data[50]") {
        direction : input;
      }
      pin("cmd_data[51]") {
        direction : input;
      }
      pin("cmd_data[52]") {
        direction : input;
      }
      pin("cmd_data[53]") {
        direction : input;
      }
      pin("cmd_data[54]") {
        direction : input;
      }
      pin("cmd_data[55]") {
        direction : input;
      }
      pin("cmd_data[56]") {
        direction : input;
      }
      pin("cmd_data[57]") {
        direction : input;
      }
      pin("cmd_data[58]") {
        direction : input;
      }
      pin("cmd_data[59]") {
        direction : input;
      }
      pin("cmd_data[60]") {
        direction : input;
      }
      pin("cmd_data[61]") {
        direction : input;
      }
      pin("cmd_data[62]") {
        direction : input;
      }
      pin("cmd_data[63]") {
        direction : input;
      }
    }
    pin("cmd_last") {
      direction : input;
    }
    pin("sts_valid") {
      direction : output;
    }
    bus("sts_data") {
      bus_type : sts_data;
      direction : output;
      pin("sts_data[0]") {
        direction : output;
      }
      pin("sts_data[1]") {
        direction : output;
      }
      pin("sts_data[2]") {
        direction : output;
      }
      pin("sts_data[3]") {
        direction : output;
      }
      pin("sts_data[4]") {
        direction : output;
      }
      pin("sts_data[5]") {
        direction : output;
      }
      pin("sts_data[6]") {
        direction : output;
      }
      pin("sts_data[7]") {
        direction : output;
      }
      pin("sts_data[8]") {
        direction : output;
      }
      pin("sts_data[9]") {
        direction : output;
      }
      pin("sts_data[10]") {
        direction : output;
      }
      pin("sts_data[11]") {
        direction : output;
      }
      pin("sts_data[12]") {
        direction : output;
      }
      pin("sts_data[13]") {
        direction : output;
      }
      pin("sts_data[14]") {
        direction : output;
      }
      pin("sts_data[15]") {
        direction : output;
      }
      pin("sts_data[16]") {
        direction : output;
      }
      pin("sts_data[17]") {
        direction : output;
      }
      pin("sts_data[18]") {
        direction : output;
      }
      pin("sts_data[19]") {
        direction : output;
      }
      pin("sts_data[20]") {
        direction : output;
      }
      pin("sts_data[21]") {
        direction : output;
      }
      pin("sts_data[22]") {
        direction : output;
      }
      pin("sts_data[23]") {
        direction : output;
      }
      pin("sts_data[24]") {
        direction : output;
      }
      pin("sts_data[25]") {
        direction : output;
      }
      pin("sts_data[26]") {
        direction : output;
      }
      pin("sts_data[27]") {
        direction : output;
      }
      pin("sts_data[28]") {
        direction : output;
      }
      pin("sts_data[29]") {
        direction : output;
      }
      pin("sts_data[30]") {
        direction : output;
      }
      pin("sts_data[31]") {
        direction : output;
      }
      pin("sts_data[32]") {
        direction : output;
      }
      pin("sts_data[33]") {
        direction : output;
      }
      pin("sts_data[34]") {
        direction : output;
      }
      pin("sts_data[35]") {
        direction : output;
      }
      pin("sts_data[36]") {
        direction : output;
      }
      pin("sts_data[37]") {
        direction : output;
      }
      pin("sts_data[38]") {
        direction : output;
      }
      pin("sts_data[39]") {
        direction : output;
      }
      pin("sts_data[40]") {
        direction : output;
      }
      pin("sts_data[41]") {
        direction : output;
      }
      pin("sts_data[42]") {
        direction : output;
      }
      pin("sts_data[43]") {
        direction : output;
      }
      pin("sts_data[44]") {
        direction : output;
      }
      pin("sts_data[45]") {
        direction : output;
      }
      pin("sts_data[46]") {
        direction : output;
      }
      pin("sts_data[47]") {
        direction : output;
      }
      pin("sts_data[48]") {
        direction : output;
      }
      pin("sts_data[49]") {
        direction : output;
      }
      pin("sts_data[50]") {
        direction : output;
      }
      pin("sts_data[51]") {
        direction : output;
      }
      pin("sts_data[52]") {
        direction : output;
      }
      pin("sts_data[53]") {
        direction : output;
      }
      pin("sts_data[54]") {
        direction : output;
      }
      pin("sts_data[55]") {
        direction : output;
      }
      pin("sts_data[56]") {
        direction : output;
      }
      pin("sts_data[57]") {
        direction : output;
      }
      pin("sts_data[58]") {
        direction : output;
      }
      pin("sts_data[59]") {
        direction : output;
      }
      pin("sts_data[60]") {
        direction : output;
      }
      pin("sts_data[61]") {
        direction : output;
      }
      pin("sts_data[62]") {
        direction : output;
      }
      pin("sts_data[63]") {
        direction : output;
      }
    }
    pin("sts_last") {
      direction : output;
    }
    pin("sym_valid") {
      direction : input;
    }
    pin("sym_ready") {
      direction : output;
    }
    bus("sym_data") {
      bus_type : sym_data;
      direction : input;
      pin("sym_data[0]") {
        direction : input;
      }
      pin("sym_data[1]") {
        direction : input;
      }
      pin("sym_data[2]") {
        direction : input;
      }
      pin("sym_data[3]") {
        direction : input;
      }
      pin("sym_data[4]") {
        direction : input;
      }
      pin("sym_data[5]") {
        direction : input;
      }
      pin("sym_data[6]") {
        direction : input;
      }
      pin("sym_data[7]") {
        direction : input;
      }
      pin("sym_data[8]") {
        direction : input;
      }
      pin("sym_data[9]") {
        direction : input;
      }
      pin("sym_data[10]") {
        direction : input;
      }
      pin("sym_data[11]") {
        direction : input;
      }
      pin("sym_data[12]") {
        direction : input;
      }
      pin("sym_data[13]") {
        direction : input;
      }
      pin("sym_data[14]") {
        direction : input;
      }
      pin("sym_data[15]") {
        direction : input;
      }
      pin("sym_data[16]") {
        direction : input;
      }
      pin("sym_data[17]") {
        direction : input;
      }
      pin("sym_data[18]") {
        direction : input;
      }
      pin("sym_data[19]") {
        direction : input;
      }
      pin("sym_data[20]") {
        direction : input;
      }
      pin("sym_data[21]") {
        direction : input;
      }
      pin("sym_data[22]") {
        direction : input;
      }
      pin("sym_data[23]") {
        direction : input;
      }
      pin("sym_data[24]") {
        direction : input;
      }
      pin("sym_data[25]") {
        direction : input;
      }
      pin("sym_data[26]") {
        direction : input;
      }
      pin("sym_data[27]") {
        direction : input;
      }
      pin("sym_data[28]") {
        direction : input;
      }
      pin("sym_data[29]") {
        direction : input;
      }
      pin("sym_data[30]") {
        direction : input;
      }
      pin("sym_data[31]") {
        direction : input;
      }
    }
    pin("sym_last") {
      direction : input;
    }
    pin("dm_req_valid") {
      direction : input;
    }
    pin("dm_req_ready") {
      direction : output;
    }
    bus("dm_req_addr") {
      bus_type : dm_req_addr;
      direction : input;
      pin("dm_req_addr[0]") {
        direction : input;
      }
      pin("dm_req_addr[1]") {
        direction : input;
      }
      pin("dm_req_addr[2]") {
        direction : input;
      }
      pin("dm_req_addr[3]") {
        direction : input;
      }
      pin("dm_req_addr[4]") {
        direction : input;
      }
      pin("dm_req_addr[5]") {
        direction : input;
      }
      pin("dm_req_addr[6]") {
        direction : input;
      }
      pin("dm_req_addr[7]") {
        direction : input;
      }
      pin("dm_req_addr[8]") {
        direction : input;
      }
      pin("dm_req_addr[9]") {
        direction : input;
      }
      pin("dm_req_addr[10]") {
        direction : input;
      }
      pin("dm_req_addr[11]") {
        direction : input;
      }
      pin("dm_req_addr[12]") {
        direction : input;
      }
      pin("dm_req_addr[13]") {
        direction : input;
      }
    }
    pin("dm_rsp_valid") {
      direction : output;
    }
    bus("dm_rsp_data") {
      bus_type : dm_rsp_data;
      direction : output;
      pin("dm_rsp_data[0]") {
        direction : output;
      }
      pin("dm_rsp_data[1]") {
        direction : output;
      }
      pin("dm_rsp_data[2]") {
        direction : output;
      }
      pin("dm_rsp_data[3]") {
        direction : output;
      }
      pin("dm_rsp_data[4]") {
        direction : output;
      }
      pin("dm_rsp_data[5]") {
        direction : output;
      }
      pin("dm_rsp_data[6]") {
        direction : output;
      }
      pin("dm_rsp_data[7]") {
        direction : output;
      }
      pin("dm_rsp_data[8]") {
        direction : output;
      }
      pin("dm_rsp_data[9]") {
        direction : output;
      }
      pin("dm_rsp_data[10]") {
        direction : output;
      }
      pin("dm_rsp_data[11]") {
        direction : output;
      }
      pin("dm_rsp_data[12]") {
        direction : output;
      }
      pin("dm_rsp_data[13]") {
        direction : output;
      }
      pin("dm_rsp_data[14]") {
        direction : output;
      }
      pin("dm_rsp_data[15]") {
        direction : output;
      }
      pin("dm_rsp_data[16]") {
        direction : output;
      }
      pin("dm_rsp_data[17]") {
        direction : output;
      }
      pin("dm_rsp_data[18]") {
        direction : output;
      }
      pin("dm_rsp_data[19]") {
        direction : output;
      }
      pin("dm_rsp_data[20]") {
        direction : output;
      }
      pin("dm_rsp_data[21]") {
        direction : output;
      }
      pin("dm_rsp_data[22]") {
        direction : output;
      }
      pin("dm_rsp_data[23]") {
        direction : output;
      }
      pin("dm_rsp_data[24]") {
        direction : output;
      }
      pin("dm_rsp_data[25]") {
        direction : output;
      }
      pin("dm_rsp_data[26]") {
        direction : output;
      }
      pin("dm_rsp_data[27]") {
        direction : output;
      }
      pin("dm_rsp_data[28]") {
        direction : output;
      }
      pin("dm_rsp_data[29]") {
        direction : output;
      }
      pin("dm_rsp_data[30]") {
        direction : output;
      }
      pin("dm_rsp_data[31]") {
        direction : output;
      }
      pin("dm_rsp_data[32]") {
        direction : output;
      }
      pin("dm_rsp_data[33]") {
        direction : output;
      }
      pin("dm_rsp_data[34]") {
        direction : output;
      }
      pin("dm_rsp_data[35]") {
        direction : output;
      }
      pin("dm_rsp_data[36]") {
        direction : output;
      }
      pin("dm_rsp_data[37]") {
        direction : output;
      }
      pin("dm_rsp_data[38]") {
        direction : output;
      }
      pin("dm_rsp_data[39]") {
        direction : output;
      }
      pin("dm_rsp_data[40]") {
        direction : output;
      }
      pin("dm_rsp_data[41]") {
        direction : output;
      }
      pin("dm_rsp_data[42]") {
        direction : output;
      }
      pin("dm_rsp_data[43]") {
        direction : output;
      }
      pin("dm_rsp_data[44]") {
        direction : output;
      }
      pin("dm_rsp_data[45]") {
        direction : output;
      }
      pin("dm_rsp_data[46]") {
        direction : output;
      }
      pin("dm_rsp_data[47]") {
        direction : output;
      }
      pin("dm_rsp_data[48]") {
        direction : output;
      }
      pin("dm_rsp_data[49]") {
        direction : output;
      }
      pin("dm_rsp_data[50]") {
        direction : output;
      }
      pin("dm_rsp_data[51]") {
        direction : output;
      }
      pin("dm_rsp_data[52]") {
        direction : output;
      }
      pin("dm_rsp_data[53]") {
        direction : output;
      }
      pin("dm_rsp_data[54]") {
        direction : output;
      }
      pin("dm_rsp_data[55]") {
        direction : output;
      }
      pin("dm_rsp_data[56]") {
        direction : output;
      }
      pin("dm_rsp_data[57]") {
        direction : output;
      }
      pin("dm_rsp_data[58]") {
        direction : output;
      }
      pin("dm_rsp_data[59]") {
        direction : output;
      }
      pin("dm_rsp_data[60]") {
        direction : output;
      }
      pin("dm_rsp_data[61]") {
        direction : output;
      }
      pin("dm_rsp_data[62]") {
        direction : output;
      }
      pin("dm_rsp_data[63]") {
        direction : output;
      }
    }
    pin("fe_valid") {
      direction : input;
    }
    bus("fe_data") {
      bus_type : fe_data;
      direction : input;
      pin("fe_data[0]") {
        direction : input;
      }
      pin("fe_data[1]") {
        direction : input;
      }
      pin("fe_data[2]") {
        direction : input;
      }
      pin("fe_data[3]") {
        direction : input;
      }
      pin("fe_data[4]") {
        direction : input;
      }
      pin("fe_data[5]") {
        direction : input;
      }
      pin("fe_data[6]") {
        direction : input;
      }
      pin("fe_data[7]") {
        direction : input;
      }
      pin("fe_data[8]") {
        direction : input;
      }
      pin("fe_data[9]") {
        direction : input;
      }
      pin("fe_data[10]") {
        direction : input;
      }
      pin("fe_data[11]") {
        direction : input;
      }
      pin("fe_data[12]") {
        direction : input;
      }
      pin("fe_data[13]") {
        direction : input;
      }
      pin("fe_data[14]") {
        direction : input;
      }
      pin("fe_data[15]") {
        direction : input;
      }
      pin("fe_data[16]") {
        direction : input;
      }
      pin("fe_data[17]") {
        direction : input;
      }
      pin("fe_data[18]") {
        direction : input;
      }
      pin("fe_data[19]") {
        direction : input;
      }
      pin("fe_data[20]") {
        direction : input;
      }
      pin("fe_data[21]") {
        direction : input;
      }
      pin("fe_data[22]") {
        direction : input;
      }
      pin("fe_data[23]") {
        direction : input;
      }
      pin("fe_data[24]") {
        direction : input;
      }
      pin("fe_data[25]") {
        direction : input;
      }
      pin("fe_data[26]") {
        direction : input;
      }
      pin("fe_data[27]") {
        direction : input;
      }
      pin("fe_data[28]") {
        direction : input;
      }
      pin("fe_data[29]") {
        direction : input;
      }
      pin("fe_data[30]") {
        direction : input;
      }
      pin("fe_data[31]") {
        direction : input;
      }
    }
    pin("fe_slot_start") {
      direction : input;
    }
    pin("fe_subframe_start") {
      direction : input;
    }
    pin("scan_en") {
      direction : input;
    }
    pin("test_mode") {
      direction : input;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[0]") {
        direction : input;
      }
      pin("scan_in[1]") {
        direction : input;
      }
      pin("scan_in[2]") {
        direction : input;
      }
      pin("scan_in[3]") {
        direction : input;
      }
      pin("scan_in[4]") {
        direction : input;
      }
      pin("scan_in[5]") {
        direction : input;
      }
      pin("scan_in[6]") {
        direction : input;
      }
      pin("scan_in[7]") {
        direction : input;
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        direction : output;
      }
      pin("scan_out[1]") {
        direction : output;
      }
      pin("scan_out[2]") {
        direction : output;
      }
      pin("scan_out[3]") {
        direction : output;
      }
      pin("scan_out[4]") {
        direction : output;
      }
      pin("scan_out[5]") {
        direction : output;
      }
      pin("scan_out[6]") {
        direction : output;
      }
      pin("scan_out[7]") {
        direction : output;
      }
    }
    pin("scan_fe_in") {
      direction : input;
    }
    pin("scan_fe_out") {
      direction : output;
    }
  }
}
