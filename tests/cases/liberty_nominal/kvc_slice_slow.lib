/* Six pins of the release 1.3 SS view, with the clock-to-output arcs still nominal */
library (kvc_slice_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_27) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,318.708");
    index_2("0.7843,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_28) {
    variable_1 : total_output_net_capacitance;
    index_1("0.7843,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_29) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,318.708");
    index_2("0.7843,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_35) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.708");
    index_2("0,5,10,20,40,80,160,319.825");
  }
  lu_table_template(template_264) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,316.523");
    index_2("0,5,10,20,40,80,160,319.137");
  }
  lu_table_template(template_1049) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,316.523");
    index_2("2.28,11.52,46.08,92.16");
  }
  lu_table_template(template_1050) {
    variable_1 : total_output_net_capacitance;
    index_1("2.28,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_1051) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,316.523");
    index_2("2.28,5.76,46.08,92.16");
  }
  lu_table_template(template_4884) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,316.523");
    index_2("0.6843,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_4885) {
    variable_1 : total_output_net_capacitance;
    index_1("0.6843,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_4886) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,316.523");
    index_2("0.6843,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_4943) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,316.523");
    index_2("0,5,10,20,40,80,160,319.747");
  }
  cell ("kvc_slice") {
    area : 19165.573;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("wr_data[0]") {
      direction : input;
      capacitance : 1.1139;
      rise_capacitance : 1.113886;
      rise_capacitance_range (0.974201, 1.113886);
      fall_capacitance : 1.113761;
      fall_capacitance_range (0.968171, 1.113761);
      max_transition : 319.74728;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_4943) {
 values("156.44,154.65,152.86,149.43,142.78,132.58,118.29,98.89",\
 "157.93,156.14,154.35,150.92,144.27,134.07,119.77,100.37",\
 "159.49,157.7,155.91,152.47,145.83,135.63,121.33,101.93",\
 "162.5,160.71,158.92,155.48,148.83,138.63,124.34,104.94",\
 "167.56,165.76,163.97,160.54,153.89,143.69,129.4,110",\
 "174.46,172.67,170.88,167.44,160.79,150.59,136.3,116.9",\
 "183.69,181.9,180.11,176.67,170.02,159.82,145.53,126.13",\
 "194.98,193.19,191.4,187.96,181.31,171.11,156.82,137.42");
        }
        fall_constraint(template_4943) {
 values("148.03,146.46,144.89,141.45,134.62,123.39,108.45,89.27",\
 "149.52,147.95,146.38,142.94,136.11,124.87,109.94,90.76",\
 "151.08,149.51,147.94,144.5,137.67,126.43,111.5,92.32",\
 "154.08,152.52,150.94,147.5,140.68,129.44,114.51,95.32",\
 "159.14,157.57,156,152.56,145.73,134.5,119.56,100.38",\
 "166.04,164.48,162.9,159.47,152.64,141.4,126.47,107.28",\
 "175.27,173.71,172.13,168.69,161.87,150.63,135.7,116.51",\
 "186.56,185,183.42,179.99,173.16,161.92,146.99,127.8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_4943) {
 values("-46.3,-44.31,-42.33,-38.55,-31.21,-19.93,-4.13,17.4",\
 "-47.65,-45.66,-43.68,-39.89,-32.56,-21.28,-5.47,16.06",\
 "-49.05,-47.06,-45.08,-41.29,-33.96,-22.68,-6.87,14.66",\
 "-51.8,-49.81,-47.83,-44.04,-36.71,-25.43,-9.63,11.9",\
 "-56.43,-54.44,-52.46,-48.68,-41.34,-30.06,-14.26,7.27",\
 "-62.72,-60.73,-58.75,-54.96,-47.63,-36.35,-20.55,0.98",\
 "-71.23,-69.25,-67.26,-63.48,-56.14,-44.86,-29.06,-7.53",\
 "-81.4,-79.41,-77.43,-73.64,-66.31,-55.02,-39.22,-17.69");
        }
        fall_constraint(template_4943) {
 values("-20.84,-19.11,-17.37,-13.57,-6.07,6.16,22.39,43.58",\
 "-22.19,-20.46,-18.72,-14.92,-7.42,4.82,21.04,42.23",\
 "-23.59,-21.86,-20.12,-16.32,-8.82,3.42,19.64,40.83",\
 "-26.34,-24.61,-22.87,-19.07,-11.57,0.66,16.89,38.08",\
 "-30.97,-29.24,-27.5,-23.7,-16.2,-3.97,12.26,33.45",\
 "-37.26,-35.53,-33.79,-29.99,-22.49,-10.26,5.97,27.16",\
 "-45.77,-44.04,-42.3,-38.5,-31.01,-18.77,-2.55,18.65",\
 "-55.94,-54.21,-52.47,-48.67,-41.17,-28.93,-12.71,8.48");
        }
      }
    }
    pin("rd_data[0]") {
      direction : output;
      capacitance : 0.6843;
      rise_capacitance : 0.684265;
      rise_capacitance_range (0.684265, 0.684265);
      fall_capacitance : 0.684265;
      fall_capacitance_range (0.684265, 0.684265);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4884) {
 values("537.57,546.37,575.6,688.36,838.72",\
 "548.24,557.04,586.27,699.03,849.39",\
 "554.87,563.67,592.9,705.66,856.02",\
 "563.85,572.65,601.87,714.64,865",\
 "574.57,583.37,612.6,725.36,875.72");
        }
        rise_transition(template_4885) {
 values("16.45,20.99,30.33,50.45,93.02,179.84,355.25,706.88");
        }
        cell_fall(template_4886) {
 values("520.93,528.82,537.24,580.84,637.35,750.9",\
 "531.6,539.49,547.91,591.51,648.02,761.57",\
 "538.23,546.12,554.54,598.14,654.65,768.2",\
 "547.21,555.09,563.52,607.12,663.62,777.18",\
 "557.93,565.82,574.24,617.84,674.35,787.9");
        }
        fall_transition(template_4885) {
 values("14.92,18.26,25.18,39.42,69.48,131.56,258.49,513.09");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4884) {
 values("566.77,575.59,604.82,717.58,867.94",\
 "577.36,586.17,615.41,728.17,878.53",\
 "583.95,592.76,621.99,734.76,885.12",\
 "592.75,601.56,630.8,743.56,893.92",\
 "603.53,612.34,641.57,754.34,904.69");
        }
        rise_transition(template_4885) {
 values("16.56,21.08,30.4,50.5,93.06,179.85,355.26,706.89");
        }
        cell_fall(template_4886) {
 values("549.89,557.79,566.22,609.84,666.35,779.88",\
 "560.47,568.38,576.81,620.43,676.94,790.47",\
 "567.06,574.97,583.4,627.01,683.53,797.06",\
 "575.86,583.77,592.2,635.82,692.33,805.86",\
 "586.64,594.54,602.98,646.59,703.11,816.64");
        }
        fall_transition(template_4885) {
 values("15.03,18.36,25.26,39.49,69.53,131.59,258.5,513.13");
        }
      }
    }
    pin("pt_in_data[0]") {
      direction : input;
      capacitance : 3.1380;
      rise_capacitance : 3.137986;
      rise_capacitance_range (2.998301, 3.137986);
      fall_capacitance : 3.137861;
      fall_capacitance_range (2.992271, 3.137861);
      max_transition : 319.13730;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_264) {
 values("214.12,212.31,210.52,207.13,200.56,190.21,175.77,155.53",\
 "215.61,213.8,212.01,208.62,202.05,191.7,177.26,157.02",\
 "217.17,215.36,213.57,210.18,203.61,193.26,178.82,158.57",\
 "220.17,218.37,216.58,213.19,206.62,196.27,181.82,161.58",\
 "225.23,223.42,221.63,218.24,211.67,201.32,186.88,166.64",\
 "232.13,230.32,228.53,225.14,218.58,208.23,193.78,173.54",\
 "241.35,239.55,237.76,234.37,227.8,217.45,203,182.76",\
 "252.64,250.83,249.04,245.65,239.08,228.73,214.29,194.05");
        }
        fall_constraint(template_264) {
 values("211.72,210.16,208.58,205.14,198.39,187.01,171.77,151.95",\
 "213.21,211.65,210.07,206.63,199.88,188.5,173.26,153.44",\
 "214.77,213.21,211.63,208.19,201.44,190.06,174.82,155",\
 "217.77,216.22,214.64,211.19,204.45,193.07,177.83,158.01",\
 "222.83,221.27,219.69,216.25,209.5,198.12,182.88,163.06",\
 "229.73,228.17,226.59,223.15,216.41,205.02,189.78,169.96",\
 "238.95,237.4,235.82,232.37,225.63,214.25,199.01,179.19",\
 "250.24,248.68,247.1,243.66,236.91,225.53,210.29,190.47");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_264) {
 values("-127.55,-125.56,-123.59,-119.84,-112.59,-101.16,-85.2,-62.76",\
 "-128.9,-126.91,-124.93,-121.19,-113.94,-102.51,-86.55,-64.1",\
 "-130.3,-128.31,-126.33,-122.59,-115.34,-103.91,-87.95,-65.5",\
 "-133.05,-131.06,-129.08,-125.34,-118.09,-106.66,-90.7,-68.25",\
 "-137.68,-135.69,-133.71,-129.97,-122.72,-111.29,-95.33,-72.88",\
 "-143.97,-141.97,-140,-136.25,-129.01,-117.57,-101.62,-79.17",\
 "-152.48,-150.48,-148.51,-144.76,-137.52,-126.08,-110.12,-87.68",\
 "-162.63,-160.64,-158.67,-154.92,-147.67,-136.24,-120.28,-97.84");
        }
        fall_constraint(template_264) {
 values("-113.93,-112.21,-110.46,-106.65,-99.21,-86.6,-69.69,-47.67",\
 "-115.27,-113.56,-111.8,-108,-100.55,-87.94,-71.04,-49.02",\
 "-116.67,-114.96,-113.2,-109.4,-101.95,-89.34,-72.44,-50.42",\
 "-119.42,-117.71,-115.96,-112.15,-104.7,-92.09,-75.19,-53.17",\
 "-124.05,-122.34,-120.58,-116.78,-109.33,-96.72,-79.82,-57.8",\
 "-130.34,-128.62,-126.87,-123.07,-115.62,-103.01,-86.11,-64.08",\
 "-138.85,-137.13,-135.38,-131.58,-124.13,-111.52,-94.62,-72.59",\
 "-149.01,-147.29,-145.54,-141.73,-134.29,-121.68,-104.78,-82.75");
        }
      }
    }
    pin("pt_out_data[0]") {
      direction : output;
      capacitance : 2.2800;
      rise_capacitance : 2.279968;
      rise_capacitance_range (2.279968, 2.279968);
      fall_capacitance : 2.279968;
      fall_capacitance_range (2.279968, 2.279968);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1049) {
 values("495.2,526.75,640.85,792.68",\
 "505.87,537.41,651.52,803.35",\
 "512.5,544.04,658.15,809.98",\
 "521.47,553.02,667.13,818.95",\
 "532.2,563.74,677.85,829.68");
        }
        rise_transition(template_1050) {
 values("22.94,27.15,48.57,92.44,181.03,358.7,714.35");
        }
        cell_fall(template_1051) {
 values("492.3,502.52,604.05,718.9",\
 "502.97,513.19,614.72,729.57",\
 "509.6,519.82,621.35,736.2",\
 "518.58,528.8,630.33,745.18",\
 "529.3,539.52,641.05,755.9");
        }
        fall_transition(template_1050) {
 values("19.42,22.39,37.7,69.16,133.33,262.6,522.07");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1049) {
 values("514.95,546.49,660.6,812.43",\
 "525.54,557.08,671.19,823.02",\
 "532.13,563.67,677.78,829.6",\
 "540.93,572.47,686.58,838.4",\
 "551.71,583.25,697.36,849.18");
        }
        rise_transition(template_1050) {
 values("22.99,27.19,48.58,92.45,181.04,358.7,714.35");
        }
        cell_fall(template_1051) {
 values("511.79,522,623.51,738.35",\
 "522.38,532.59,634.1,748.94",\
 "528.96,539.18,640.68,755.53",\
 "537.77,547.98,649.49,764.33",\
 "548.54,558.76,660.26,775.11");
        }
        fall_transition(template_1050) {
 values("19.46,22.42,37.71,69.17,133.33,262.6,522.07");
        }
      }
    }
    pin("tms") {
      direction : input;
      capacitance : 0.6897;
      rise_capacitance : 0.689741;
      rise_capacitance_range (0.550056, 0.689741);
      fall_capacitance : 0.689616;
      fall_capacitance_range (0.544026, 0.689616);
      max_transition : 319.82507;
      timing() {
        related_pin : "tck";
        timing_type : hold_rising;
        rise_constraint(template_35) {
 values("-28.99,-30.8,-32.6,-35.99,-42.58,-52.84,-67.14,-87.06",\
 "-27.49,-29.3,-31.11,-34.5,-41.09,-51.35,-65.65,-85.57",\
 "-25.97,-27.78,-29.59,-32.98,-39.57,-49.83,-64.13,-84.05",\
 "-22.83,-24.64,-26.45,-29.84,-36.43,-46.69,-60.99,-80.91",\
 "-17.57,-19.39,-21.19,-24.58,-31.17,-41.43,-55.73,-75.65",\
 "-10.59,-12.4,-14.21,-17.6,-24.18,-34.45,-48.74,-68.66",\
 "-1.28,-3.09,-4.89,-8.29,-14.87,-25.14,-39.43,-59.35",\
 "9.9,8.09,6.28,2.89,-3.7,-13.96,-28.26,-48.18");
        }
        fall_constraint(template_35) {
 values("-20.01,-21.57,-23.13,-26.57,-33.34,-44.67,-59.78,-79.42",\
 "-18.52,-20.07,-21.63,-25.08,-31.84,-43.18,-58.29,-77.93",\
 "-17,-18.55,-20.11,-23.56,-30.32,-41.66,-56.77,-76.41",\
 "-13.86,-15.41,-16.97,-20.42,-27.18,-38.52,-53.63,-73.27",\
 "-8.6,-10.16,-11.72,-15.16,-21.93,-33.26,-48.37,-68.01",\
 "-1.61,-3.17,-4.73,-8.18,-14.94,-26.27,-41.38,-61.02",\
 "7.7,6.14,4.58,1.14,-5.63,-16.96,-32.07,-51.71",\
 "18.87,17.31,15.75,12.31,5.55,-5.79,-20.9,-40.54");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : setup_rising;
        rise_constraint(template_35) {
 values("214.63,216.61,218.59,222.36,229.65,241.19,257.25,279.98",\
 "213.28,215.26,217.24,221,228.3,239.84,255.9,278.63",\
 "211.91,213.89,215.87,219.63,226.93,238.47,254.53,277.26",\
 "209.04,211.03,213,216.77,224.07,235.6,251.66,274.39",\
 "204.26,206.24,208.22,211.98,219.28,230.82,246.88,269.61",\
 "197.92,199.9,201.88,205.65,212.95,224.48,240.54,263.27",\
 "189.47,191.45,193.42,197.19,204.49,216.02,232.08,254.82",\
 "179.32,181.3,183.28,187.05,194.35,205.88,221.94,244.67");
        }
        fall_constraint(template_35) {
 values("204.69,206.41,208.13,211.94,219.43,232.29,249.52,272.1",\
 "203.34,205.06,206.78,210.59,218.08,230.93,248.16,270.75",\
 "201.96,203.68,205.41,209.22,216.71,229.56,246.79,269.38",\
 "199.1,200.82,202.55,206.35,213.85,226.7,243.93,266.52",\
 "194.31,196.04,197.76,201.57,209.06,221.91,239.14,261.73",\
 "187.98,189.7,191.43,195.23,202.73,215.58,232.81,255.39",\
 "179.52,181.24,182.97,186.77,194.27,207.12,224.35,246.94",\
 "169.38,171.1,172.83,176.63,184.13,196.98,214.21,236.79");
        }
      }
    }
    pin("tdo") {
      direction : output;
      capacitance : 0.7843;
      rise_capacitance : 0.784337;
      rise_capacitance_range (0.784337, 0.784337);
      fall_capacitance : 0.784337;
      fall_capacitance_range (0.784337, 0.784337);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "tck";
        timing_type : falling_edge;
        sdf_cond : "1'b1";
        cell_rise(template_27) {
 values("208.36,216.29,226.23,359.16,510.53",\
 "220.29,228.22,238.16,371.09,522.46",\
 "228.99,236.92,246.86,379.79,531.16",\
 "241.33,249.25,259.19,392.12,543.49",\
 "258.79,266.71,276.66,409.58,560.96");
        }
        rise_transition(template_28) {
 values("12.3,27.2,48.56,92.29,180.57,357.62,712.04");
        }
        cell_fall(template_29) {
 values("200.3,207.28,215.42,230.34,316.61,431.14",\
 "212.23,219.21,227.35,242.27,328.55,443.08",\
 "220.93,227.91,236.05,250.97,337.25,451.78",\
 "233.26,240.24,248.38,263.3,349.58,464.11",\
 "250.72,257.7,265.84,280.76,367.04,481.57");
        }
        fall_transition(template_28) {
 values("11.57,22.46,37.72,69.01,132.83,261.4,519.46");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : falling_edge;
        cell_rise(template_27) {
 values("216.51,224.43,234.38,367.3,518.67",\
 "228.41,236.34,246.28,379.2,530.57",\
 "237.12,245.04,254.99,387.91,539.28",\
 "249.4,257.33,267.27,400.19,551.56",\
 "266.91,274.83,284.78,417.7,569.07");
        }
        rise_transition(template_28) {
 values("12.45,27.31,48.64,92.37,180.64,357.69,712.1");
        }
        cell_fall(template_29) {
 values("208.1,215.08,223.22,238.13,324.39,438.92",\
 "220,226.99,235.13,250.03,336.29,450.82",\
 "228.71,235.69,243.83,258.74,345,459.53",\
 "240.99,247.98,256.11,271.02,357.28,471.81",\
 "258.5,265.48,273.62,288.53,374.79,489.32");
        }
        fall_transition(template_28) {
 values("11.66,22.52,37.76,69.05,132.86,261.44,519.49");
        }
      }
    }
  }
}
