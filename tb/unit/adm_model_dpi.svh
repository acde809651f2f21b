// Imports of the bit-exact model's C interface

import "DPI-C" function string adm_last_error();

import "DPI-C" function int adm_code_gps_ca(input int prn, output int unsigned regs[7]);
import "DPI-C" function int adm_code_glonass(output int unsigned regs[7]);
import "DPI-C" function int adm_code_gps_l2cm(input int unsigned cm_init, output int unsigned regs[7]);

import "DPI-C" function longint unsigned adm_tag_extend_past(input int unsigned tag16,
                                                             input longint unsigned count_now);
import "DPI-C" function int adm_tag_start_ok(input longint unsigned start_tag,
                                             input longint unsigned count_now);

import "DPI-C" function chandle adm_scenario_open(input string path);
import "DPI-C" function chandle adm_scenario_parse(input string text);
import "DPI-C" function int adm_scenario_next(input chandle scenario, output shortint x[4]);
import "DPI-C" function int adm_scenario_switches(input chandle scenario);
import "DPI-C" function int adm_scenario_switch(input chandle scenario, input int i,
                                                output longint unsigned stamp,
                                                output int to_tcxo, output int delta);

import "DPI-C" function chandle adm_vga_create();
import "DPI-C" function int unsigned adm_vga_step(input chandle vga, input int band, input int pin);
import "DPI-C" function int adm_adc_convert(input int x, input int unsigned gain, output int over);

import "DPI-C" function chandle adm_capture_open(input chandle scenario,
                                                 input longint unsigned first_tag);
import "DPI-C" function int adm_capture_next(input chandle capture);

import "DPI-C" function chandle adm_lanes_create(input int threads);
import "DPI-C" function void adm_lanes_command(input chandle lanes, input longint unsigned tag,
                                               input int lane, input int ctx, input int addr,
                                               input int unsigned data);
import "DPI-C" function void adm_lanes_sample(input chandle lanes, input longint unsigned tag,
                                              input int unsigned word);
import "DPI-C" function int adm_lanes_dumps(input chandle lanes);
import "DPI-C" function int adm_lanes_pop_dump(input chandle lanes, output int unsigned words[21]);

import "DPI-C" function chandle adm_search_create();
import "DPI-C" function int adm_search_job(input chandle search, input int searcher,
                                           input longint unsigned first_tag,
                                           input int unsigned job[17]);
import "DPI-C" function void adm_search_sample(input chandle search, input longint unsigned tag,
                                               input int unsigned word);
import "DPI-C" function int adm_search_pop_result(input chandle search,
                                                  output int unsigned result[10]);
import "DPI-C" function void adm_search_destroy(input chandle search);

import "DPI-C" function chandle adm_frontend_create(input longint unsigned first_tag);
import "DPI-C" function int unsigned adm_frontend_sample(input chandle frontend,
                                                         input longint unsigned tag,
                                                         input int unsigned codes[4],
                                                         input int unsigned over_range[4]);
import "DPI-C" function int adm_frontend_pin(input chandle frontend, input int band);
import "DPI-C" function void adm_frontend_reg_write(input chandle frontend, input int unsigned addr,
                                                    input int unsigned data);
import "DPI-C" function int adm_frontend_band_stat(input chandle frontend,
                                                   output longint unsigned tag, output int band,
                                                   output int unsigned gain,
                                                   output int unsigned magnitude,
                                                   output int unsigned clipped,
                                                   output int at_limit);

import "DPI-C" function int adm_capture_band_stat(input chandle capture,
                                                  output longint unsigned tag, output int band,
                                                  output int unsigned gain,
                                                  output int unsigned magnitude,
                                                  output int unsigned clipped,
                                                  output int at_limit);
