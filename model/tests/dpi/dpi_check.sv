// The C interface as the testbench imports it, checked under Verilator
module dpi_check;
  import "DPI-C" function int adm_code_gps_ca(input int prn, output int unsigned regs[7]);
  import "DPI-C" function longint unsigned adm_tag_extend_past(input int unsigned tag16,
                                                               input longint unsigned count_now);
  import "DPI-C" function int adm_adc_convert(input int x, input int unsigned gain, output int over);
  import "DPI-C" function chandle adm_lanes_create(input int threads);
  import "DPI-C" function void adm_lanes_command(input chandle h, input longint unsigned tag,
                                                 input int lane, input int ctx, input int addr,
                                                 input int unsigned data);
  import "DPI-C" function void adm_lanes_sample(input chandle h, input longint unsigned tag,
                                                input int unsigned word);
  import "DPI-C" function int adm_lanes_pop_dump(input chandle h, output int unsigned words[21]);
  import "DPI-C" function chandle adm_scenario_parse(input string text);
  import "DPI-C" function int adm_scenario_next(input chandle h, output shortint x[4]);

  int unsigned regs[7];
  int unsigned dump[21];
  shortint x[4];
  chandle lanes, scenario;
  int over, prn, dumps, errors;

  task automatic compare(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("mismatch: %s is %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  initial begin
    prn = $test$plusargs("wrong") ? 2 : 1;

    // code registers of PRN 1
    void'(adm_code_gps_ca(prn, regs));
    compare("LFSR1_INIT", longint'(regs[0]), 'h7);
    compare("LFSR1_MASK", longint'(regs[1]), 'h204);
    compare("LFSR2_INIT", longint'(regs[2]), 'h3c);
    compare("LFSR2_MASK", longint'(regs[3]), 'h3a6);
    compare("CODE_MODE", longint'(regs[6]), 'h03ff0000);

    // tag rule and ADC
    compare("extended tag", longint'(adm_tag_extend_past(100000 & 'hffff, 140010)), 100000);
    compare("ADC code", longint'(adm_adc_convert(300, 16384, over)), 146);
    compare("over-range", longint'(over), 0);

    // one lane context over 100,000 samples
    lanes = adm_lanes_create(1);
    for (int k = 0; k < 7; k++)
      adm_lanes_command(lanes, 0, 0, 0, 5 + k, regs[k]);
    adm_lanes_command(lanes, 0, 0, 0, 1, 219687577);
    adm_lanes_command(lanes, 0, 0, 0, 14, 10);
    for (int i = 0; i < 100000; i++)
      adm_lanes_sample(lanes, longint'(i), 'h1111);
    while (adm_lanes_pop_dump(lanes, dump) != 0) begin
      if (dumps == 1)
        compare("second dump tag", longint'(dump[0]), 40011);
      dumps++;
    end
    compare("dumps", longint'(dumps), 2);

    // scenario stream
    scenario = adm_scenario_parse("duration seconds=0.001\nsat system=gps prn=1 cn0=50\n");
    compare("scenario sample", longint'(adm_scenario_next(scenario, x)), 1);
    compare("bands differ", longint'(x[0] != x[2]), 1);

    if (errors != 0)
      $fatal(1, "dpi_check: %0d mismatches", errors);
    $display("dpi_check: pass");
    $finish;
  end
endmodule
