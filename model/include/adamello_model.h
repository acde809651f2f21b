/* C interface of the bit-exact model, callable from Verilator DPI and tools */
#ifndef ADAMELLO_MODEL_H
#define ADAMELLO_MODEL_H

/*
 * Only DPI-safe types are used: int, unsigned int, long long, unsigned long
 * long, const char* and void* (chandle). A fixed-size array argument maps to
 * a sized unpacked array in the SystemVerilog import, for example
 *   import "DPI-C" function int adm_code_gps_ca(input int prn,
 *                                                output int unsigned regs[7]);
 * Functions that can fail return 0 on success and a negative value on error,
 * and adm_last_error() gives the message.
 */

#ifdef __cplusplus
extern "C" {
#endif

const char* adm_last_error(void);

/* Code descriptions: regs[0..6] = LFSR1_INIT, LFSR1_MASK, LFSR2_INIT,
 * LFSR2_MASK, LFSR1_LEN, LFSR2_LEN, CODE_MODE, ready for lane addresses 5..11 */
int adm_code_gps_ca(int prn, unsigned int regs[7]);
int adm_code_glonass(unsigned int regs[7]);
int adm_code_gps_l2cm(unsigned int cm_init, unsigned int regs[7]);
int adm_code_gps_l2cl(unsigned int cl_init, unsigned int regs[7]);

/* Carrier table entry i (0..511): C and D as in the lane arithmetic */
int adm_carrier_cos(int index);
int adm_carrier_sin(int index);

/* Tags */
unsigned long long adm_tag_extend_past(unsigned int tag16, unsigned long long count_now);
int adm_tag_start_ok(unsigned long long start_tag, unsigned long long count_now);

/* Scenario: IF at the VGA inputs, four bands per sample, band b in out[4n+b] */
void* adm_scenario_open(const char* path);
void* adm_scenario_parse(const char* text);
long long adm_scenario_samples(void* scenario);
int adm_scenario_read(void* scenario, int count, short* out);
/* next sample of all four bands; 0 at the end of the scenario */
int adm_scenario_next(void* scenario, short out[4]);
int adm_scenario_switches(void* scenario);
/* switch i: tag of its first sample, 1 to the TCXO or 0 to the reference,
 * delta as reported by the reference monitor (signed, 2^-40) */
int adm_scenario_switch(void* scenario, int i, unsigned long long* stamp,
                        int* to_tcxo, int* delta);
void adm_scenario_close(void* scenario);

/* ADC and VGA devices of the testbench. adm_vga_step is called once per
 * encode edge n with the vga_sd pin level at that edge, which is the bit of
 * sigma-delta step n-1, and returns the gain word for the conversion of
 * sample n. adm_adc_convert gives the 8-bit offset-binary code of one VGA
 * input at that gain and sets *over_range when it clips. */
void* adm_vga_create(void);
unsigned int adm_vga_step(void* vga, int band, int pin);
unsigned int adm_vga_gain(void* vga, int band);
void adm_vga_destroy(void* vga);
int adm_adc_convert(int input, unsigned int gain_word, int* over_range);

/* Capture stage of the image: requantizer, interval statistics, AGC and
 * sigma-delta, fed with the ADC codes of the sample with this tag. Returns
 * the 16-bit sample word. first_tag is the first tag the stage sees. */
void* adm_frontend_create(unsigned long long first_tag);
unsigned int adm_frontend_sample(void* frontend, unsigned long long tag,
                                 const unsigned int codes[4],
                                 const unsigned int over_range[4]);
/* sigma-delta output bit of the last sample step of a band */
int adm_frontend_pin(void* frontend, int band);
void adm_frontend_reg_write(void* frontend, unsigned int addr, unsigned int data);
unsigned int adm_frontend_reg_read(void* frontend, unsigned int addr);
/* oldest band statistic not yet taken: tag, band, gain, magnitude, clipped
 * samples, AGC at a limit; returns 0 when none is waiting */
int adm_frontend_band_stat(void* frontend, unsigned long long* tag, int* band,
                           unsigned int* gain, unsigned int* magnitude,
                           unsigned int* clipped, int* at_limit);
void adm_frontend_destroy(void* frontend);

/* Closed loop of scenario, VGA, ADC and capture stage, from tag first_tag at
 * the scenario's first sample; band statistics as above */
void* adm_capture_open(void* scenario, unsigned long long first_tag);
int adm_capture_read(void* capture, int count, unsigned int* words);
/* next sample word, or -1 at the end of the scenario */
int adm_capture_next(void* capture);
int adm_capture_band_stat(void* capture, unsigned long long* tag, int* band,
                          unsigned int* gain, unsigned int* magnitude,
                          unsigned int* clipped, int* at_limit);
void adm_capture_close(void* capture);

/* Lanes: 24 lanes of two contexts. A command with a tag takes effect before
 * the context processes the sample of that tag. */
void* adm_lanes_create(int threads);
void adm_lanes_command(void* lanes, unsigned long long tag, int lane, int ctx,
                       int addr, unsigned int data);
int adm_lanes_run(void* lanes, unsigned long long first_tag, int count,
                  const unsigned int* words);
/* one sample at a time, for DPI; samples are buffered and run in blocks, and
 * a pop runs whatever is buffered first */
void adm_lanes_sample(void* lanes, unsigned long long tag, unsigned int word);
int adm_lanes_dumps(void* lanes);
/* oldest dump in collector order as its 21 words; 0 when none is left */
int adm_lanes_pop_dump(void* lanes, unsigned int words[21]);
void adm_lanes_destroy(void* lanes);

/* Searchers: a job is 17 words in the order of the job fields of the
 * search bank (channel, band, weak, lfsr1_init, lfsr1_mask, lfsr2_init,
 * lfsr2_mask, lfsr1_len, lfsr2_len, code_mode, code_len, code_freq,
 * carrier_centre, bin_step, bin_pairs, dwells, threshold). A result is 10
 * words: channel, found, searcher, tag bits 31:0, tag bits 47:32,
 * code_phase, carrier, bin (signed), peak, noise. The testbench names the
 * searcher that took the job and the tag of the job's first snapshot. */
void* adm_search_create(void);
int adm_search_job(void* search, int searcher, unsigned long long first_tag,
                   const unsigned int job[17]);
int adm_search_run(void* search, unsigned long long first_tag, int count,
                   const unsigned int* words);
void adm_search_sample(void* search, unsigned long long tag, unsigned int word);
int adm_search_pop_result(void* search, unsigned int result[10]);
void adm_search_destroy(void* search);

/* Loop engine and sequencer, one dump at a time. Table words and registers
 * as in the sequencer and loop engine sections; a channel is started with
 * adm_loop_start as a detection would start it. adm_loop_dump returns 1 and
 * the four status words (chs_data bits 31:0 first) when the dump is
 * processed, and its lane commands wait for adm_loop_pop_command. */
void* adm_loop_create(void);
void adm_loop_table_write(void* loop, int channel, int word, unsigned int value);
void adm_loop_reg_write(void* loop, unsigned int addr, unsigned int data);
void adm_loop_clock(void* loop, int to_tcxo, int delta, int delta_valid);
void adm_loop_stamp(void* loop, unsigned long long tag, int to_tcxo, int delta, int delta_valid);
int adm_loop_start(void* loop, int channel, unsigned long long now,
                   unsigned long long start_tag, unsigned int carrier,
                   unsigned int code, unsigned int phase);
int adm_loop_dump(void* loop, const unsigned int words[21], unsigned long long now,
                  unsigned int status[4]);
int adm_loop_pop_command(void* loop, int* lane, int* ctx, int* addr, unsigned int* data);
void adm_loop_destroy(void* loop);

/* Quality monitor: the dump as observed, then the loop engine's status for
 * it; band statistics; records wait for adm_quality_pop_record */
void* adm_quality_create(void);
void adm_quality_reg_write(void* quality, unsigned int addr, unsigned int data);
void adm_quality_dump(void* quality, const unsigned int words[21]);
void adm_quality_status(void* quality, const unsigned int status[4]);
void adm_quality_band_stat(void* quality, unsigned long long tag, int band, unsigned int gain,
                           unsigned int magnitude, unsigned int clipped, int at_limit);
int adm_quality_pop_record(void* quality, unsigned char record[16]);
void adm_quality_destroy(void* quality);

/* Records and frames, bytes in recording order */
void adm_record_channel(unsigned long long tag, int band, int channel, int cn0,
                        int state_flags, int since_decision, int doppler,
                        int code_phase, unsigned char out[16]);
int adm_record_type(const unsigned char record[16]);
unsigned int adm_crc32(const unsigned char* data, int length);
void adm_frame_header(unsigned int sequence, int type, int flags,
                      unsigned int payload_bytes, unsigned long long first_tag,
                      unsigned int dropped, int delta, unsigned char out[64]);
/* 0 when magic, version and CRC hold; fields as adm_frame_header takes them */
int adm_frame_header_check(const unsigned char header[64], unsigned int* sequence,
                           int* type, int* flags, unsigned int* payload_bytes,
                           unsigned long long* first_tag);

#ifdef __cplusplus
}
#endif

#endif
