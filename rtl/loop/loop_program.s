; Loop engine program, assembled by tools/loop_asm.py into loop_code_pkg.sv

; registers
.reg ch,   r1          ; channel at hand
.reg tag,  r2          ; dump tag
.reg fl,   r3          ; flags word of the channel
.reg i2,   r4          ; prompt sums
.reg q2,   r5
.reg psi,  r6          ; code phase at the first sample
.reg fw,   r7          ; carrier word in effect
.reg gw,   r8          ; code word in effect, later the start code word
.reg ctl,  r9          ; CONTROL word
.reg ff,   r10         ; frequency integrator F
.reg rr,   r11         ; rate integrator R
.reg cnt,  r12         ; packed counters
.reg ep,   r13         ; discriminators, later scratch
.reg ef,   r14
.reg ec,   r15
.reg t0,   r16
.reg t1,   r17
.reg t2,   r18
.reg t3,   r19
.reg t4,   r20
.reg t5,   r21
.reg t6,   r22
.reg t7,   r23
.reg z0,   r24         ; zone words
.reg z1,   r25
.reg z2,   r26
.reg z3,   r27
.reg w1,   r28         ; dump word 1
.reg vis,  r29         ; channel of the next visit, bits 13:8 next job offer
.reg dfl,  r30         ; 1 included, 2 late, 4 first, 8 decision made, 16 negative dot
.reg ecar, r31         ; carrier word at the last bit edge

; channel states and flag bits
.equ ST_SEARCH, 1
.equ ST_PULL,   2
.equ ST_TRACK,  3
.equ ST_LOST,   4
.equ F_CLOCK,   8
.equ F_KLOCK,   16
.equ F_SYNC,    32
.equ F_JOB,     64
.equ F_PEND,    128
.equ F_REJECT,  256
.equ F_EDGE,    512
.equ F_AWAIT,   1024
.equ F_PREV,    2048
.equ F_STALE,   4096
.equ F_OFF,     8192

; input ports
.equ P_COUNT,      0
.equ P_STAMPTAG,   1
.equ P_STAMPINFO,  2
.equ P_STAMPDELTA, 3
.equ P_RESTAG,     4
.equ P_RES,        5
.equ P_STATUS,     6
.equ P_DELTA,      7
.equ P_COEF,       8
.equ P_LIMITS,     9
.equ P_BINSTEP,    10
.equ P_RATIO,      11

; control pulses
.equ C_RELEASE, 1
.equ C_RESREADY, 2
.equ C_DONE,    4
.equ C_BUSYON,  8
.equ C_BUSYOFF, 16

; lane command registers
.equ L_CARRIER_FREQ, 0
.equ L_CODE_FREQ,    1
.equ L_COMMIT,       2
.equ L_CARRIER_PHASE, 3
.equ L_CODE_PHASE,   4
.equ L_CODE_MODE,    11
.equ L_TAPS,         12
.equ L_NOISE_BAND,   13
.equ L_STOP,         15

; after a reset every channel is idle
reset:
    LI t0, 0
    LI t1, 48
reset_flags:
    STFC t0, r0
    ADDI t0, t0, 1
    BLT t0, t1, reset_flags
    LI vis, 0

; dumps first, then results, then one channel visit
idle:
    IN t0, P_STATUS
    ANDI t1, t0, 1
    BNE t1, r0, dump
    ANDI t1, t0, 2
    BNE t1, r0, result
    B visit

; dump processing
dump:
    CTL C_BUSYON
    LDD w1, 1
    SHR ch, w1, 16
    ANDI ch, ch, 63
    LDD tag, 0
    ANDI t0, w1, 0xFFFF
    SHL t0, t0, 32
    OR tag, tag, t0
    LI t0, 48
    BGEU ch, t0, dump_drop
    LDF fl, ch
    ANDI t0, fl, 7
    ADDI t0, t0, -ST_PULL
    LI t1, 2
    BGEU t0, t1, dump_drop
    LDD t0, 2
    SHL dfl, t0, 1
    ANDI dfl, dfl, 6
    ANDI t0, fl, F_AWAIT
    BEQ t0, r0, dump_load
    ANDI t0, dfl, 4
    BEQ t0, r0, dump_drop
    ANDI fl, fl, 0xFBFF

; operands and loop state
dump_load:
    LDDS i2, 7
    LDDS q2, 8
    LDD psi, 18
    LDD fw, 19
    LDD gw, 20
    LDT ctl, ch, 0
    LDS ff, ch, 0
    LDS t0, ch, 1
    SHL rr, t0, 32
    SRA rr, rr, 32
    SHR ecar, t0, 32
    LDS cnt, ch, 3
    LDS z0, ch, 6
    LDS z1, ch, 7
    LDS z2, ch, 8
    LDS z3, ch, 9

; epoch length and the switch stamp
    LDT t0, ch, 7
    SHR t0, t0, 16
    SHL t0, t0, 33
    SUB t0, t0, psi
    ADD t0, t0, gw
    ADDI t0, t0, -1
    DIV32 t0, gw
    MFQ t1
    ADD t1, tag, t1
    IN t6, P_STAMPINFO
    ANDI t4, t6, 15
    SHR t3, cnt, 60
    BEQ t3, t4, stamp_done
    IN t5, P_STAMPTAG
    BGEU t5, t1, stamp_done
    SHL cnt, cnt, 8
    SHR cnt, cnt, 8
    SHL t3, t4, 60
    OR cnt, cnt, t3
    LI t3, 2
    SHL t3, t3, 56
    OR cnt, cnt, t3
    IN t1, P_LIMITS
    SHR t1, t1, 24
    LI t0, 16
    CALL set_byte
    ANDI t3, t6, 32
    BEQ t3, r0, stamp_done
    IN t3, P_STAMPDELTA
    LDT t5, ch, 13
    MUL t3, t5
    MFP t3, 32
    SHL t3, t3, 24
    ANDI t5, t6, 16
    BNE t5, r0, stamp_add
    SUB ff, ff, t3
    B stamp_done
stamp_add:
    ADD ff, ff, t3
stamp_done:

; discriminators, zero on an excluded dump
    LI ep, 0
    LI ef, 0
    LI ec, 0
    SHR t0, cnt, 56
    ANDI t0, t0, 15
    BNE t0, r0, filter
    ADDI dfl, dfl, 1
    MOV t0, i2
    MOV t1, q2
    BGE i2, r0, costas
    SUB t0, r0, i2
    SUB t1, r0, q2
costas:
    CALL atan
    MOV ep, t0
    ANDI t0, fl, F_SYNC
    BNE t0, r0, fll_synced

; the PLL stays open until bit synchronization
    LI ep, 0
fll_pair:
    ANDI t0, fl, F_PREV
    BEQ t0, r0, dll
    LDS t6, ch, 2
    SHL t2, t6, 32
    SRA t2, t2, 32
    SRA t3, t6, 32
    MOV t0, i2
    MOV t1, q2
    CALL fll_angle
    MOV ef, t0
dll:
    LDDS t0, 5
    LDDS t1, 6
    CALL envelope
    MOV t6, t0
    LDDS t0, 9
    LDDS t1, 10
    CALL envelope
    ADD t1, t6, t0
    BEQ t1, r0, filter
    LI ec, 255
    BEQ t6, r0, dll_sign
    BEQ t0, r0, dll_sign
    SUB t2, t6, t0
    BGE t2, r0, dll_divide
    SUB t2, r0, t2
dll_divide:
    DIV8 t2, t1
    MFQ ec
dll_sign:
    BGEU t6, t0, filter
    SUB ec, r0, ec

; loop filter with the channel's coefficient set
filter:
    ANDI t0, fl, 7
    LI t1, ST_PULL
    SHR t2, ctl, 13
    BEQ t0, t1, filter_set
    SHR t3, cnt, 16
    ANDI t3, t3, 255
    SHR t2, ctl, 15
    BEQ t3, r0, filter_set
    SHR t2, ctl, 17

; FLL only over the first SETTLE_FLL dumps of settling
    IN t4, P_LIMITS
    SHR t5, t4, 32
    SHR t4, t4, 24
    ANDI t4, t4, 255
    ADD t5, t5, t3
    BLTU t4, t5, filter_set
    LI ef, 0
filter_set:
    ANDI t2, t2, 3
    SHL t3, t2, 2
    SHL t2, t2, 1
    ADD t7, t2, t3
    ADDI t0, t7, 2
    IN t1, P_COEF, t0
    MUL t1, ep
    MFP t2, 0
    ADD rr, rr, t2
    ADDI t0, t7, 4
    IN t1, P_COEF, t0
    MUL t1, ef
    MFP t2, 0
    ADD rr, rr, t2
    SHL rr, rr, 32
    SRA rr, rr, 32
    ADD ff, ff, rr
    ADDI t0, t7, 1
    IN t1, P_COEF, t0
    MUL t1, ep
    MFP t2, 0
    ADD ff, ff, t2
    ADDI t0, t7, 3
    IN t1, P_COEF, t0
    MUL t1, ef
    MFP t2, 0
    ADD ff, ff, t2
    IN t1, P_COEF, t7
    MUL t1, ep
    MFP t2, 0
    ADD t2, ff, t2
    SHL t2, t2, 8
    SHR t2, t2, 32
    LC ch, L_CARRIER_FREQ, t2
    MOV t0, t2
    CALL aid_carrier
    MOV t5, t0
    ADDI t0, t7, 5
    IN t1, P_COEF, t0
    MUL t1, ec
    MFP t2, 8
    ADD t5, t5, t2
    SHL t5, t5, 32
    SHR t5, t5, 32
    LC ch, L_CODE_FREQ, t5
    SHR t0, w1, 24
    ADDI t0, t0, 2
    ANDI t0, t0, 255
    LC ch, L_COMMIT, t0

; bit synchronization, t5 = phase, t6 = bit period, t7 = decision length
    SHR t6, ctl, 19
    ANDI t6, t6, 31
    SHR t7, ctl, 24
    ANDI t7, t7, 31
    SHR t5, cnt, 32
    ANDI t5, t5, 255
    ANDI t0, fl, F_SYNC
    BNE t0, r0, lock
    ANDI t0, dfl, 16
    BEQ t0, r0, hist_advance
    ANDI t0, cnt, 0xFFFF
    LI t1, 1000
    BLTU t0, t1, hist_advance
    LI t0, 10
    MOV t1, t5
    MOV t2, z0
    BLTU t5, t0, hist_word
    SUB t1, t5, t0
    MOV t2, z1
hist_word:
    SHL t3, t1, 2
    SHL t1, t1, 1
    ADD t1, t1, t3
    SHR t3, t2, t1
    ANDI t3, t3, 63
    LI t0, 23
    BEQ t3, t0, hist_full
    LI t0, 1
    SHL t0, t0, t1
    ADD t2, t2, t0
    LI t0, 10
    BGEU t5, t0, hist_high
    MOV z0, t2
    B hist_advance
hist_high:
    MOV z1, t2
    B hist_advance
; With one bin full the channel synchronizes unless another bin holds more
; than 12. The zone word shifts down a bin at a time, and z1 takes over at
; bin 10.
hist_full:
    LI t0, 0
    MOV t2, z0
    LI t1, 12
hist_check:
    BGEU t0, t6, hist_sync
    ANDI t3, t2, 63
    BEQ t0, t5, hist_next
    BLTU t1, t3, hist_clear
hist_next:
    ADDI t3, t0, -9
    ADDI t0, t0, 1
    SHR t2, t2, 6
    BNE t3, r0, hist_check
    MOV t2, z1
    B hist_check
hist_clear:
    LI z0, 0
    LI z1, 0
    B hist_advance
hist_sync:
    LI z0, 0
    LI z1, 0
    LI z2, 0
    LI z3, 0
    SHR t0, cnt, 56
    SHL t0, t0, 56
    SHL t1, cnt, 32
    SHR t1, t1, 32
    OR cnt, t0, t1
    LI t5, 0
    ADDI fl, fl, F_SYNC
    B lock
hist_advance:
    ADDI t1, t5, 1
    BLTU t1, t6, hist_store
    LI t1, 0
hist_store:
    LI t0, 32
    CALL set_byte
    B sequence

; lock detectors
lock:
    ANDI t0, dfl, 1
    BEQ t0, r0, lock_block
    SHL t0, z0, 32
    SRA t0, t0, 32
    SRA t1, i2, 1
    ADD t0, t0, t1
    SRA t1, z0, 32
    SRA t2, q2, 1
    ADD t1, t1, t2
    CALL pack
    MOV z0, t2
    LDDS t0, 13
    SRA t0, t0, 10
    MUL t0, t0
    MFP t1, 0
    LDDS t0, 14
    SRA t0, t0, 10
    MUL t0, t0
    MFP t2, 0
    ADD t1, t1, t2
    LDDS t0, 15
    SRA t0, t0, 10
    MUL t0, t0
    MFP t2, 0
    ADD t1, t1, t2
    LDDS t0, 16
    SRA t0, t0, 10
    MUL t0, t0
    MFP t2, 0
    ADD t1, t1, t2
    SHR t1, t1, 7
    SHL t0, z2, 32
    SRA t0, t0, 32
    ADD t0, t0, t1
    CALL satu31
    SRA t1, z2, 32
    CALL pack
    MOV z2, t2
lock_block:
    SHR t0, t6, 1
    ADDI t0, t0, -1
    BNE t5, t0, lock_close
    STS ch, 2, z0
lock_close:
    ADDI t0, t6, -1
    BNE t5, t0, lock_decide
    SHL t0, z0, 32
    SRA t0, t0, 32
    SRA t0, t0, 12
    MUL t0, t0
    MFP t3, 0
    SRA t0, z0, 32
    SRA t0, t0, 12
    MUL t0, t0
    MFP t4, 0
    SHL t0, z1, 32
    SRA t0, t0, 32
    ADD t0, t0, t3
    SUB t0, t0, t4
    CALL sat32
    MOV ep, t0
    SRA t0, z1, 32
    ADD t0, t0, t3
    ADD t0, t0, t4
    CALL satu31
    MOV t1, t0
    MOV t0, ep
    CALL pack
    MOV z1, t2
    LI z0, 0
lock_decide:
    SHR t0, cnt, 40
    ANDI t0, t0, 255
    ADDI t1, t7, -1
    BNE t0, t1, lock_edge
    ADDI dfl, dfl, 8
    SHL t0, z1, 32
    SRA t0, t0, 32
    SRA t1, z2, 32
    SUB t0, t0, t1
    SRA t0, t0, 4
    ADD ec, t1, t0
    SRA t0, z1, 32
    SHL t1, z3, 32
    SRA t1, t1, 32
    SUB t0, t0, t1
    SRA t0, t0, 4
    ADD t3, t1, t0
    SHL t0, z2, 32
    SRA t0, t0, 32
    SRA t1, z3, 32
    SUB t0, t0, t1
    SRA t0, t0, 4
    ADD t4, t1, t0
    LI z1, 0
    LI t0, 0
    MOV t1, ec
    CALL pack
    MOV z2, t2
    MOV t0, t3
    MOV t1, t4
    CALL pack
    MOV z3, t2
    SHR t1, cnt, 48
    ANDI t1, t1, 255
    LI t0, 31
    BEQ t1, t0, lock_count
    ADDI t1, t1, 1
lock_count:
    LI t0, 48
    CALL set_byte
    SHR t0, cnt, 16
    ANDI t0, t0, 255
    BNE t0, r0, lock_edge
    ANDI fl, fl, 0xFFE7
    LI t0, 16
    BLTU t1, t0, lock_edge
    SHL t0, ec, 2
    SHL t2, t3, 1
    ADD t2, t2, t3
    BGE t2, t0, lock_code
    ADDI fl, fl, F_CLOCK
lock_code:
    SHL t0, t4, 2
    BGE t0, t3, lock_edge
    ADDI fl, fl, F_KLOCK
lock_edge:
    BNE t5, r0, lock_advance
    STS ch, 4, tag
    SHL t0, gw, 32
    OR t0, psi, t0
    STS ch, 5, t0
    MOV ecar, fw
    ANDI t0, fl, F_EDGE
    BNE t0, r0, lock_advance
    ADDI fl, fl, F_EDGE
lock_advance:
    ADDI t1, t5, 1
    BLTU t1, t6, lock_phase
    LI t1, 0
lock_phase:
    LI t0, 32
    CALL set_byte
    SHR t1, cnt, 40
    ANDI t1, t1, 255
    ADDI t1, t1, 1
    BLTU t1, t7, lock_window
    LI t1, 0
lock_window:
    LI t0, 40
    CALL set_byte

; state changes
sequence:
    ANDI t0, fl, 7
    LI t1, ST_PULL
    BNE t0, t1, seq_track
    ANDI t0, cnt, 0xFFFF
    LI t1, 0xFFFF
    BEQ t0, t1, seq_pull
    ADDI cnt, cnt, 1
    ADDI t0, t0, 1
seq_pull:
    ANDI t1, dfl, 8
    BEQ t1, r0, seq_pull_limit
    ANDI t1, fl, F_SYNC + F_KLOCK + F_CLOCK
    LI t2, F_SYNC + F_KLOCK + F_CLOCK
    BNE t1, t2, seq_pull_limit
    ADDI fl, fl, 1
    LI t0, 24
    LI t1, 0
    CALL set_byte
    B seq_common
seq_pull_limit:
    IN t1, P_LIMITS
    ANDI t1, t1, 0xFFFF
    BLTU t0, t1, seq_common
    ANDI t1, ctl, 2048
    BNE t1, r0, seq_common
    B seq_lost
seq_track:
    ANDI t1, dfl, 8
    BEQ t1, r0, seq_common
    SHR t1, cnt, 16
    ANDI t1, t1, 255
    BNE t1, r0, seq_common
    SHR t1, cnt, 24
    ANDI t1, t1, 255
    ANDI t2, fl, F_KLOCK
    BEQ t2, r0, seq_loss_up
    LI t1, 0
    B seq_loss_set
seq_loss_up:
    LI t2, 255
    BEQ t1, t2, seq_loss_set
    ADDI t1, t1, 1
seq_loss_set:
    LI t0, 24
    CALL set_byte
    IN t2, P_LIMITS
    SHR t2, t2, 16
    ANDI t2, t2, 255
    BLTU t1, t2, seq_common
    ANDI t2, ctl, 2048
    BNE t2, r0, seq_common
seq_lost:
    ANDI fl, fl, 0xFDC0
    ADDI fl, fl, ST_LOST
    LC ch, L_STOP, r0
seq_common:
    SHR t0, cnt, 16
    ANDI t0, t0, 255
    BEQ t0, r0, seq_exclude
    LI t1, 1
    SHL t1, t1, 16
    SUB cnt, cnt, t1
seq_exclude:
    SHR t0, cnt, 56
    ANDI t0, t0, 15
    BEQ t0, r0, seq_previous
    LI t1, 1
    SHL t1, t1, 56
    SUB cnt, cnt, t1
seq_previous:
    ANDI fl, fl, 0xF7FF
    ANDI t0, dfl, 1
    BEQ t0, r0, status
    ADDI fl, fl, F_PREV
    ANDI t0, fl, 7 + F_SYNC
    LI t1, ST_PULL + F_SYNC
    BEQ t0, t1, status
    MOV t0, i2
    MOV t1, q2
    CALL pack
    STS ch, 2, t2

; channel status word
status:
    LDT t0, ch, 10
    SUB t0, fw, t0
    SHL t0, t0, 32
    SRA t0, t0, 32
    LI t1, 80000000
    MUL t0, t1
    MFP t0, 31
    ADDI t0, t0, 1
    SRA t0, t0, 1
    LI t1, 32767
    BGE t1, t0, status_low
    MOV t0, t1
    B status_doppler
status_low:
    LI t1, -32768
    BGE t0, t1, status_doppler
    MOV t0, t1
status_doppler:
    ANDI t0, t0, 0xFFFF
    LDT t3, ch, 7
    SHR t1, t3, 16
    SHL t1, t1, 5
    LDT t2, ch, 8
    SHR t2, t2, 8
    ANDI t2, t2, 15
    SHL t2, t2, 4
    SUB t1, t1, t2
    SHR t2, psi, 28
    ADD t1, t1, t2
    ANDI t1, t1, 0xFFFF
    SHL t1, t1, 16
    OR t0, t0, t1
    ANDI t1, fl, F_SYNC
    BEQ t1, r0, status_mode
    SHR t1, cnt, 40
    ANDI t1, t1, 31
    SHL t1, t1, 32
    OR t0, t0, t1
status_mode:
    ANDI t1, t3, 4
    SHL t1, t1, 35
    OR t0, t0, t1
    ANDI t1, dfl, 4
    SHL t1, t1, 36
    OR t0, t0, t1
    SHL t1, ch, 48
    OR t1, tag, t1
    SHR t2, w1, 22
    ANDI t2, t2, 3
    SHL t2, t2, 54
    OR t1, t1, t2
    ANDI t2, fl, 63
    SHL t2, t2, 56
    OR t1, t1, t2
    ANDI t2, dfl, 1
    BNE t2, r0, status_late
    LI t2, 1
    SHL t2, t2, 62
    OR t1, t1, t2
status_late:
    ANDI t2, dfl, 2
    SHL t2, t2, 62
    OR t1, t1, t2
    CHS t1, t0

; store the loop state
    STS ch, 0, ff
    SHL t0, rr, 32
    SHR t0, t0, 32
    SHL t1, ecar, 32
    OR t0, t0, t1
    STS ch, 1, t0
    STS ch, 3, cnt
    CALL store_zones
    STF ch, fl
    CTL C_RELEASE + C_DONE + C_BUSYOFF
    B idle
dump_drop:
    CTL C_RELEASE + C_BUSYOFF
    B idle

; search results
result:
    IN t0, P_RES
    IN t1, P_RESTAG
    CTL C_RESREADY
    ANDI ch, t0, 63
    LI t2, 48
    BGEU ch, t2, idle
    LDF fl, ch
    ANDI t2, fl, F_STALE
    BNE t2, r0, result_stale
    ANDI t2, fl, 71
    LI t3, 65
    BNE t2, t3, idle
    ANDI fl, fl, 0xFFBF
    STF ch, fl
    ANDI t2, t0, 64
    BEQ t2, r0, idle
    MOV ep, t1
    SHR ef, t0, 16
    ANDI ef, ef, 0xFFFF
    SHR ec, t0, 32

; start from a detection: ep = Ts, ef = h, ec = carrier word
start_compute:
    MOV t0, ec
    CALL aid_carrier
    SHL t2, t0, 32
    SHR gw, t2, 32
    IN t0, P_COUNT
    ADDI t0, t0, 2048
    SUB t0, t0, ep
    SHR t1, t0, 31
    BNE t1, r0, start_stale
    MUL t0, gw
    MFP t1, 32
    LDT t2, ch, 7
    SHR t2, t2, 16
    SHL t2, t2, 1
    LI t3, 0
    BGEU ef, t1, start_period
    SUB t3, t1, ef
    ADD t3, t3, t2
    ADDI t3, t3, -1
    DIV32 t3, t2
    MFQ t3
start_period:
    MUL t2, t3
    MFP t0, 0
    ADD t0, t0, ef

; back by the prompt tap
    LDT t1, ch, 8
    SHR t1, t1, 8
    ANDI t1, t1, 15
    SUB t0, t0, t1
    SHL t0, t0, 32
    ADD t0, t0, gw
    ADDI t0, t0, -1
    DIV32 t0, gw
    MFQ t1
    ADD z2, ep, t1
    MUL t1, gw
    MFP t3, 0
    SHL t3, t3, 32
    SHR t3, t3, 32
    SHL t0, ef, 48
    OR z0, ep, t0
    SHL t0, t3, 32
    OR z1, ec, t0
    SHL t0, gw, 32
    OR z3, ec, t0
    CALL store_zones
    LDF fl, ch
    ANDI fl, fl, 0xFF38
    ADDI fl, fl, ST_SEARCH + F_PEND
    STF ch, fl
    B idle
start_stale:
    LDF fl, ch
    ANDI fl, fl, 0xFF38
    ADDI fl, fl, ST_SEARCH
    STF ch, fl
    B idle
result_stale:
    ANDI fl, fl, 0xFFFF - F_STALE
    STF ch, fl
    B idle

; channel visits
visit:
    ANDI ch, vis, 63
    LDT ctl, ch, 0
    LDF fl, ch
    ANDI t0, fl, F_OFF
    BNE t0, r0, visit_stop
    ANDI t0, ctl, 1
    BNE t0, r0, visit_enabled
    ANDI t0, fl, 7
    BEQ t0, r0, visit_next

; A stop that finds a job out marks the channel stale, so that the job's
; result is dropped and no new job is offered before it has come back.
visit_stop:
    ANDI t0, fl, 7
    BEQ t0, r0, visit_off
    LC ch, L_STOP, r0
visit_off:
    ANDI t0, fl, F_JOB
    SHL t0, t0, 6
    ANDI fl, fl, F_REJECT + F_STALE
    OR fl, fl, t0
    STFC ch, fl
    B visit_next
visit_enabled:
    ANDI t0, fl, F_PEND
    BNE t0, r0, visit_pending
    ANDI t1, fl, 7
    ANDI t0, ctl, 16
    BNE t0, r0, visit_linked
    B visit_next

; pending start
visit_pending:
    LDS z2, ch, 8
    IN t0, P_COUNT
    SUB t0, z2, t0
    LI t1, 32512
    BGE t0, t1, visit_next
    LI t1, 256
    BGE t0, t1, visit_send
    ANDI t0, ctl, 16
    BNE t0, r0, visit_check_link
    LDS z0, ch, 6
    LDS z1, ch, 7
    SHL ep, z0, 16
    SHR ep, ep, 16
    SHR ef, z0, 48
    SHL ec, z1, 32
    SHR ec, ec, 32
    B start_compute
visit_send:
    LDS z1, ch, 7
    LDS z3, ch, 9
    LC ch, L_STOP, r0
    LDT t0, ch, 1
    LC ch, 5, t0
    LDT t0, ch, 2
    LC ch, 6, t0
    LDT t0, ch, 3
    LC ch, 7, t0
    LDT t0, ch, 4
    LC ch, 8, t0
    LDT t0, ch, 5
    LC ch, 9, t0
    LDT t0, ch, 6
    LC ch, 10, t0
    LDT t0, ch, 7
    LC ch, L_CODE_MODE, t0
    LDT t0, ch, 8
    LC ch, L_TAPS, t0
    LDT t0, ch, 9
    ANDI t0, t0, 127
    SHR t1, ctl, 1
    ANDI t1, t1, 3
    SHL t1, t1, 8
    OR t0, t0, t1
    LC ch, L_NOISE_BAND, t0
    SHL t0, z3, 32
    SHR t0, t0, 32
    LC ch, L_CARRIER_FREQ, t0
    SHR t0, z3, 32
    LC ch, L_CODE_FREQ, t0
    LC ch, L_CARRIER_PHASE, r0
    SHR t0, z1, 32
    LC ch, L_CODE_PHASE, t0
    LCS t0, ch, z2
    BNE t0, r0, visit_started
    ANDI t0, fl, F_REJECT
    BNE t0, r0, visit_next
    ADDI fl, fl, F_REJECT
    STF ch, fl
    B visit_next
visit_started:
    SHL t0, z3, 32
    SHR t0, t0, 8
    STS ch, 0, t0
    STS ch, 1, r0
    STS ch, 2, r0
    IN t0, P_STAMPINFO
    ANDI t0, t0, 15
    SHL t0, t0, 60
    STS ch, 3, t0
    STS ch, 4, r0
    STS ch, 5, r0
    STS ch, 6, r0
    STS ch, 7, r0
    STS ch, 8, r0
    STS ch, 9, r0
    ANDI fl, fl, F_REJECT + F_STALE
    ADDI fl, fl, ST_PULL + F_AWAIT
    ANDI t0, ctl, 4112
    BEQ t0, r0, visit_flags
    ADDI fl, fl, F_SYNC
visit_flags:
    STF ch, fl
    B visit_next

; hand-over of a GPS L2 channel from its L1 channel
visit_linked:
    BEQ t1, r0, visit_check_link
    LI t2, ST_LOST
    BNE t1, t2, visit_next
visit_check_link:
    SHR t3, ctl, 5
    ANDI t3, t3, 63
    LI t0, 48
    BGEU t3, t0, visit_link_bad
    LDF t0, t3
    ANDI t1, t0, 7
    ADDI t1, t1, -ST_PULL
    LI t2, 2
    BGEU t1, t2, visit_link_bad
    ANDI t1, t0, 544
    LI t2, 544
    BNE t1, t2, visit_link_bad
    LDS t4, t3, 4
    LDS t5, t3, 5
    LDS t6, t3, 1
    SHR t6, t6, 32
    LDT t7, t3, 10
    LDT t0, t3, 0
    SHR t0, t0, 19
    ANDI t0, t0, 31
    LDT t1, t3, 7
    SHR t1, t1, 16
    MUL t0, t1
    MFP ec, 0
    SHL ec, ec, 1
    SUB t0, t6, t7
    SHL t0, t0, 32
    SRA t0, t0, 32
    IN t1, P_RATIO
    MUL t0, t1
    MFP t0, 32
    LDT t1, ch, 10
    ADD ep, t1, t0
    SHL ep, ep, 32
    SHR ep, ep, 32
    SHL t0, t0, 32
    SRA t0, t0, 32
    CALL aid
    SHL t0, t0, 32
    SHR ef, t0, 32
    IN t0, P_COUNT
    ADDI t0, t0, 2048
    SUB t0, t0, t4
    SHR t1, t0, 31
    BNE t1, r0, visit_link_bad
    SHR gw, t5, 32
    MUL t0, gw
    MFP t0, 32
    ADD t0, t0, ec
    ADDI t0, t0, -1
    DIV32 t0, ec
    MFQ t0
    BNE t0, r0, visit_link_bits
    LI t0, 1
visit_link_bits:
    MUL t0, ec
    MFP t0, 0
    SHL t0, t0, 32
    SHL t1, t5, 32
    SHR t1, t1, 32
    SUB t0, t0, t1
    ADD t0, t0, gw
    ADDI t0, t0, -1
    DIV32 t0, gw
    MFQ t0
    ADD z2, t4, t0
    MUL t0, gw
    MFP t0, 0
    ADD t0, t0, t1
    SHL t0, t0, 32
    SHR t0, t0, 32
    MOV z0, t4
    SHL t1, t0, 32
    OR z1, ep, t1
    SHL t1, ef, 32
    OR z3, ep, t1
    CALL store_zones
    ANDI fl, fl, 0xFF38
    ADDI fl, fl, ST_SEARCH + F_PEND
    STF ch, fl
    B visit_next
visit_link_bad:
    ANDI t0, fl, F_PEND
    BEQ t0, r0, visit_next
    ANDI fl, fl, 0xFF38
    STF ch, fl
visit_next:
    ADDI vis, vis, 1
    ANDI t0, vis, 63
    LI t1, 48
    BLTU t0, t1, offer
    ADDI vis, vis, -48

; Job offers follow their own pointer, which moves only while a searcher is
; free. A freed searcher then goes to the next channel in turn that wants a
; search, never back to the one just served.
offer:
    IN t0, P_STATUS
    ANDI t0, t0, 4
    BEQ t0, r0, idle
    SHR ch, vis, 8
    LDT ctl, ch, 0
    LDF fl, ch
    ADDI vis, vis, 256
    SHR t0, vis, 8
    LI t1, 48
    BLTU t0, t1, offer_check
    ANDI vis, vis, 63
offer_check:
    ANDI t0, ctl, 17
    LI t1, 1
    BNE t0, t1, idle
    ANDI t0, fl, F_JOB + F_PEND + F_STALE + F_OFF
    BNE t0, r0, idle
    ANDI t1, fl, 7
    LI t2, ST_SEARCH
    BGEU t2, t1, offer_job
    LI t2, ST_LOST
    BNE t1, t2, idle

; search job
offer_job:
    SHR t0, ctl, 1
    ANDI t0, t0, 3
    SHL t0, t0, 6
    OR t0, t0, ch
    SHR t1, ctl, 3
    ANDI t1, t1, 1
    SHL t1, t1, 8
    OR t0, t0, t1
    JOBW 0, t0
    LDT t0, ch, 1
    JOBW 1, t0
    LDT t0, ch, 2
    JOBW 2, t0
    LDT t0, ch, 3
    JOBW 3, t0
    LDT t0, ch, 4
    JOBW 4, t0
    LDT t0, ch, 5
    JOBW 5, t0
    LDT t0, ch, 6
    JOBW 6, t0
    LDT t0, ch, 7
    JOBW 7, t0
    IN t4, P_STATUS
    ANDI t4, t4, 24
    LI t3, 0
    LI t2, 24
    BNE t4, t2, offer_centre
    IN t0, P_DELTA
    LDT t1, ch, 13
    MUL t0, t1
    MFP t3, 32
offer_centre:
    LDT t0, ch, 10
    ADD t0, t0, t3
    JOBW 9, t0
    SHL t0, t3, 32
    SRA t0, t0, 32
    CALL aid
    JOBW 8, t0
    SHR t0, ctl, 1
    ANDI t0, t0, 3
    IN t0, P_BINSTEP, t0
    JOBW 10, t0
    LDT t0, ch, 14
    ANDI t1, t0, 63
    LI t2, 8
    BNE t4, t2, offer_pairs
    SHR t2, t0, 6
    ANDI t2, t2, 63
    ADD t1, t1, t2
    LI t2, 63
    BLTU t1, t2, offer_pairs
    MOV t1, t2
offer_pairs:
    JOBW 11, t1
    SHR t1, t0, 16
    JOBW 12, t1
    LDT t0, ch, 15
    JOBW 13, t0
    JOBGO
    ANDI fl, fl, 0xFF38
    ADDI fl, fl, ST_SEARCH + F_JOB
    STF ch, fl
    B idle

; FLL with bit synchronization, pairs in track away from a bit start
fll_synced:
    ANDI t0, fl, 7
    LI t1, ST_PULL
    BEQ t0, t1, fll_half
    SHR t0, cnt, 32
    ANDI t0, t0, 255
    BEQ t0, r0, dll
    B fll_pair

; With bit synchronization in pull-in the FLL compares the two halves of each
; bit, which no data transition separates. Word 2 holds the first half.
fll_half:
    SHR t0, cnt, 32
    ANDI t0, t0, 255
    SHR t1, ctl, 19
    ANDI t1, t1, 31
    ADDI t1, t1, -1
    BEQ t1, r0, dll
    BNE t0, t1, dll
    LDS t6, ch, 2
    SHL t2, t6, 32
    SRA t2, t2, 32
    SRA t3, t6, 32
    SHL t0, z0, 32
    SRA t0, t0, 32
    SRA t1, i2, 1
    ADD t0, t0, t1
    SUB t0, t0, t2
    SRA t1, z0, 32
    SRA t4, q2, 1
    ADD t1, t1, t4
    SUB t1, t1, t3
    CALL fll_angle
    SHL ef, t0, 1
    B dll

; subroutines
; arctangent of t1 / t0 in units of 2^-16 cycle, into t0; uses t2 to t5
atan:
    LI t4, 0
    MOV t2, t0
    BGE t0, r0, atan_x
    SUB t2, r0, t0
    ADDI t4, t4, 1
atan_x:
    MOV t3, t1
    BGE t1, r0, atan_y
    SUB t3, r0, t1
    ADDI t4, t4, 2
atan_y:
    BGEU t2, t3, atan_order
    ADDI t4, t4, 4
    MOV t5, t2
    MOV t2, t3
    MOV t3, t5
atan_order:
    BNE t2, r0, atan_ratio
    LI t0, 0
    RET
atan_ratio:
    LI t5, 255
    BEQ t2, t3, atan_table
    DIV8 t3, t2
    MFQ t5
atan_table:
    LDTA t0, t5
    ANDI t5, t4, 4
    BEQ t5, r0, atan_half
    LI t5, 16384
    SUB t0, t5, t0
atan_half:
    ANDI t5, t4, 1
    BEQ t5, r0, atan_sign
    LI t5, 32768
    SUB t0, t5, t0
atan_sign:
    ANDI t5, t4, 2
    BEQ t5, r0, atan_done
    SUB t0, r0, t0
atan_done:
    RET

; angle from (t2, t3) to (t0, t1) into t0, with dfl bit 16 set when the
; dot product is negative; uses t1 to t6
fll_angle:
    MUL t2, t1
    MFP t4, 0
    MUL t3, t0
    MFP t5, 0
    SUB t4, t4, t5
    MUL t2, t0
    MFP t6, 0
    MUL t3, t1
    MFP t5, 0
    ADD t0, t6, t5
    MOV t1, t4
    BGE t0, r0, atan
    ADDI dfl, dfl, 16
    B atan

; code word of a carrier word t0, or of a Doppler word t0 at aid, into t0;
; uses t1
aid_carrier:
    LDT t1, ch, 10
    SUB t0, t0, t1
    SHL t0, t0, 32
    SRA t0, t0, 32
aid:
    LDT t1, ch, 12
    MUL t1, t0
    MFP t0, 40
    LDT t1, ch, 11
    ADD t0, t0, t1
    RET

; envelope of (t0, t1) into t0; uses t2
envelope:
    BGE t0, r0, envelope_i
    SUB t0, r0, t0
envelope_i:
    BGE t1, r0, envelope_q
    SUB t1, r0, t1
envelope_q:
    BGEU t0, t1, envelope_sum
    MOV t2, t0
    MOV t0, t1
    MOV t1, t2
envelope_sum:
    SHR t2, t1, 2
    ADD t0, t0, t2
    SHR t2, t1, 3
    ADD t0, t0, t2
    RET

store_zones:
    STS ch, 6, z0
    STS ch, 7, z1
    STS ch, 8, z2
    STS ch, 9, z3
    RET

; t2 = t1 << 32 | t0 & 0xFFFFFFFF; uses t0
pack:
    SHL t2, t0, 32
    SHR t2, t2, 32
    SHL t0, t1, 32
    OR t2, t2, t0
    RET

; byte of cnt at bit t0 becomes t1; uses t2
set_byte:
    SHR t2, cnt, t0
    ANDI t2, t2, 255
    SHL t2, t2, t0
    SUB cnt, cnt, t2
    ANDI t1, t1, 255
    SHL t2, t1, t0
    ADD cnt, cnt, t2
    RET

; clamp t0 to [0, 2^31 - 1]; uses t2
satu31:
    BGE t0, r0, satu31_high
    LI t0, 0
    RET
satu31_high:
    LI t2, 0x7FFFFFFF
    BGE t2, t0, satu31_done
    MOV t0, t2
satu31_done:
    RET

; clamp t0 to [-2^31, 2^31 - 1]; uses t2
sat32:
    LI t2, 0x7FFFFFFF
    BGE t2, t0, sat32_low
    MOV t0, t2
    RET
sat32_low:
    SUB t2, r0, t2
    ADDI t2, t2, -1
    BGE t0, t2, sat32_done
    MOV t0, t2
sat32_done:
    RET
