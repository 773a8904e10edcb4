from model.tables import sincos_tables

SINE, COSINE = sincos_tables()

M16 = 0xFFFF
M32 = 0xFFFFFFFF
ONE = 0x10000
SUM_MAX = (1 << 31) - 1
SUM_MIN = -(1 << 31)

# A macro read that collides with a write to the same word at the same edge
# returns this marker. It is no integer, so any arithmetic on it fails loudly.
UNDEFINED = None

ID_VALUE = 0x43504101
ID_FINAL = 0x43504102
REVISIONS = ("base", "final")
UNITY = 1024
GAIN_MAX = 4095
WINDOW_MARGIN = 16

# The divide loads g_next at the 12th edge counting the close's own. A window
# that ends 16 points before L puts the next wrap in F no earlier than 12
# cycles after the close, with a point per cycle and a slip ahead at every
# third edge, which slip_hold allows.
DIVIDE_CYCLES = 12

ADDRESS = dict(ID=0x00, CONTROL=0x04, STATUS=0x08, RECORD_LENGTH=0x0C, RUN_LENGTH=0x10,
               GRID_STEP=0x14, PERIOD_NOM=0x18, CARRIER_INC=0x1C, CARRIER_GAIN=0x20,
               RATE_INC=0x24, RATE_NCO_GAIN=0x28, SCALE=0x2C, GRID_GAIN=0x30,
               PHASE_OFFSET=0x34, LOCK_LEVEL=0x38, SLIP_COUNT=0x3C, DROPPED_COUNT=0x40,
               NORM_CONTROL=0x44, NORM_WINDOW=0x48, NORM_TARGET=0x4C, NORM_GAIN=0x50)

IDLE, REQ, ACK, REL = range(4)


class ModelError(AssertionError):
    pass


def s16(value):
    return ((value + 0x8000) & M16) - 0x8000


def s32(value):
    return ((value + 0x80000000) & M32) - 0x80000000


def macro_index(page, quadrature, half):
    return page * 4 + quadrature * 2 + half


# RESET VALUES
def _core_reset_values():
    values = dict(
        rst_meta=0, rst_sync=0,
        req_meta=0, req_sync=0, ack_level=0, lr=0,
        run=0, record_length=1024, run_length=0, grid_step=0x00400000,
        period_nom=0x00010000, carrier_inc=0, carrier_gain=0, rate_inc=0,
        rate_nco_gain=0, scale=0x1000, grid_gain=0, phase_offset=0,
        lock_level=0x1000,
        overrun=0, sum_sat=0, interval_sat=0, config_clamped=0,
        slip_ahead=0, slip_back=0, dropped=0,
        a_q=0, b_q=0, x0_q=0, x1_q=0,
        theta=0, c_step=0, half=0, lo_c0=0, lo_s0=0, lo_c1=0, lo_s1=0,
        ta_c=0, ta_s=0, c_err=0, c_level=0, c_prop=0, c_inc=0, c_int=0, c_corr=0,
        m_i0=0, m_q0=0, m_i1=0, m_q1=0,
        theta_b=0, lo_bc=0, lo_bs=0, tb_c=0, tb_s=0, b_level=0, b_corr=0,
        s_prod=0, s_acc=0, s_ofs=0,
        psi_err=0, g_prop=0, g_inc=0, g_int=ONE, period=ONE,
        r=0, mu=0, pt_valid=0, pt_index=0, pt_wrap=0, pt_take=0, li=1023, ni=0, slip_hold=0,
        after_reset=0, grid_phase=0,
        active_length=1024, active_step=0x00400000,
        grid_active=0, grid_remaining=0, takes_pending=0, open_fall=0,
        clearing=1, clr_valid=0, clr_addr=0, busy0=1, busy1=1,
        active=0, run_page=0, next_page=0, run_l=0, run_boundary=0, run_started=0, idle_last=0,
        seq_active=0, seq_page=0, seq_addr=0, seq_len=0,
        q_valid=0, q_page=0, q_len=0,
        dz_valid=0, dz_page=0, dz_addr=0,
        buf=(),
    )
    for channel in "iq":
        for name in ("z1_d1", "z1_d2", "z1_d3", "z1_d4", "z1_d5", "z0_d1", "z0_d2",
                     "hb_p0", "hb_p2", "hb_p4", "hb_c", "hb_sum", "y",
                     "line_xm", "line_x0", "line_x1", "k3", "k2", "k1", "k0",
                     "f1", "f2", "f3", "f4", "f5", "a0"):
            values[f"{name}_{channel}"] = 0
    for stage in range(1, 6):
        for name in ("mu", "k2", "k1", "k0"):
            values[f"{name}_s{stage}"] = 0
        values[f"k2q_s{stage}"] = values[f"k1q_s{stage}"] = values[f"k0q_s{stage}"] = 0
        values[f"valid_s{stage}"] = values[f"index_s{stage}"] = values[f"wrap_s{stage}"] = 0
        values[f"take_s{stage}"] = 0
    values.update(a0_valid=0, a0_index=0, a0_wrap=0, a0_take=0)
    for stage in ("a1", "a2", "a3"):
        values.update({f"{stage}_valid": 0, f"{stage}_page": 0, f"{stage}_index": 0,
                       f"{stage}_i": 0, f"{stage}_q": 0})
    for stage in ("a4", "a5", "a6"):
        values.update({f"{stage}_valid": 0, f"{stage}_page": 0, f"{stage}_index": 0,
                       f"{stage}_sum_i": 0, f"{stage}_sum_q": 0})
    for stage in ("dr", "d2", "d3"):
        values.update({f"{stage}_valid": 0, f"{stage}_page": 0, f"{stage}_addr": 0,
                       f"{stage}_last": 0})
    return values


CORE_RESET = _core_reset_values()

# peak, window_open, g_next and the divide registers sit behind the measure
# clock gate and change only while ENABLE is 1. wrap_enabled and measured run
# free, so that a wrap with ENABLE at 0 still clears measured.
NORMALIZER_RESET = dict(
    norm_enable=0, norm_start=0, norm_length=0, norm_target=0, norm_sat=0, norm_refused=0,
    en_active=0,
    f_valid=0, f_index=0, f_wrap=0, f_take=0, f_i=0, f_q=0,
    gain=UNITY, n1_valid=0, n1_index=0, n1_wrap=0, n1_take=0, n1_i=0, n1_q=0,
    peak=0, window_open=0, g_next=UNITY,
    divide_busy=0, divide_count=0, divide_peak=0, divide_target=0, close_fits=0,
    wrap_enabled=0, measured=0,
)

HOST_RESET = dict(hrst_meta=0, hrst_sync=0, req_q=0, state=IDLE, req_hold=0,
                  reg_ack=0, reg_rdata=0, ack_meta=0, ack_sync=0)


class Engine:
    """Register-level model of cpa_engine, both clock domains, scan_mode = 0.

    Both reset pins start low. Call set_core_reset/set_host_reset when a pin
    changes and core_edge/host_edge at each rising edge of clk/host_clk.
    revision "final" puts the normalizer between the resampler output F and A0.
    """

    def __init__(self, order=3, revision="base"):
        if order not in (2, 3):
            raise ValueError("order must be 2 or 3")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}")
        self.order = order
        self.revision = revision
        self.final = revision == "final"
        self.core_reset = dict(CORE_RESET)
        if self.final:
            self.core_reset.update(NORMALIZER_RESET)
        self.farrow_out = "f" if self.final else "a0"
        self.status_mask = 0x3F00 if self.final else 0xF00
        self.cycle = 0
        self.host_cycle = 0
        self.core_pin_low = True
        self.host_pin_low = True
        self.c = dict(self.core_reset)
        self.c["rdata_hold"] = UNDEFINED
        self.c["rdq"] = (UNDEFINED,) * 8
        self.h = dict(HOST_RESET)
        self.h.update(addr_hold=None, we_hold=None, wdata_hold=None)
        self.memory = [[0] * 512 for _ in range(8)]
        self.dout = [UNDEFINED] * 8
        self.events = {}
        self.beat = None
        self.run_log = []
        self.drain_log = []
        self.taken = []
        self.forward_disable = False
        self._trace_names = None
        self.trace_rows = []

    # OUTPUTS
    @property
    def rd_valid(self):
        return 1 if self.c["buf"] else 0

    @property
    def rd_data(self):
        buf = self.c["buf"]
        return buf[0][0] if buf else 0

    @property
    def rd_last(self):
        buf = self.c["buf"]
        return buf[0][1] if buf else 0

    @property
    def reg_ack(self):
        return self.h["reg_ack"]

    @property
    def reg_rdata(self):
        return self.h["reg_rdata"]

    # RESETS
    def set_core_reset(self, low):
        self.core_pin_low = bool(low)
        if low:
            self.c.update(self.core_reset)
            self.taken = []

    def set_host_reset(self, low):
        self.host_pin_low = bool(low)
        if low:
            self.h.update(HOST_RESET)

    # TRACE
    def trace(self, names):
        unknown = [name for name in names if name not in self.c and name not in self.h]
        if unknown:
            raise KeyError(f"unknown register names: {', '.join(unknown)}")
        self._trace_names = list(names)
        self.trace_rows = []

    def register_names(self):
        return sorted(set(self.c) | set(self.h))

    def _record(self):
        c, h = self.c, self.h
        self.trace_rows.append([self.cycle] + [c[name] if name in c else h[name]
                                               for name in self._trace_names])

    # BACKDOOR FOR TESTS
    def write_register(self, addr, value):
        """Perform a register write as the core's access edge would, outside of any edge."""
        update = dict(self.c)
        effects = {}
        self._access(self.c, update, 1, addr, value, effects)
        self._sticky(self.c, update, effects, {})
        self.c = update

    def read_register(self, addr):
        return self._read_value(self.c, addr)

    # HOST DOMAIN
    def host_edge(self, reg_req, reg_we, reg_addr, reg_wdata):
        self.host_cycle += 1
        h = self.h
        if self.host_pin_low:
            return
        if not h["hrst_sync"]:
            h["hrst_sync"] = h["hrst_meta"]
            h["hrst_meta"] = 1
            return
        new = dict(h)
        new["req_q"] = 1 if reg_req else 0
        new["ack_meta"] = self.c["ack_level"]
        new["ack_sync"] = h["ack_meta"]
        state = h["state"]
        ack_sync = h["ack_sync"]
        if state == IDLE:
            if h["req_q"] and not ack_sync:
                new["addr_hold"] = reg_addr & 0xFF
                new["we_hold"] = 1 if reg_we else 0
                new["wdata_hold"] = reg_wdata & M32
                new["req_hold"] = 1
                new["state"] = REQ
        elif state == REQ:
            if ack_sync:
                rdata = self.c["rdata_hold"]
                if rdata is UNDEFINED:
                    raise ModelError("reg_rdata takes rdata_hold before any access wrote it")
                new["reg_rdata"] = rdata
                new["reg_ack"] = 1
                new["state"] = ACK
        elif state == ACK:
            if not h["req_q"]:
                new["req_hold"] = 0
                new["state"] = REL
        elif not ack_sync:
            new["reg_ack"] = 0
            new["state"] = IDLE
        self.h = new

    # REGISTER BANK
    def _read_value(self, o, addr):
        word = (addr & 0xFF) >> 2
        if word == 0:
            return ID_FINAL if self.final else ID_VALUE
        if word == 1:
            return o["run"]
        if word == 2:
            carrier_locked = 1 if o["c_level"] > s16(o["lock_level"]) else 0
            rate_locked = 1 if o["b_level"] > s16(o["lock_level"]) else 0
            drain_active = 1 if (o["seq_active"] or o["q_valid"]) else 0
            return (o["clearing"] | o["active"] << 1 | o["run_page"] << 2 | drain_active << 3
                    | carrier_locked << 4 | rate_locked << 5 | o["overrun"] << 8
                    | o["sum_sat"] << 9 | o["interval_sat"] << 10 | o["config_clamped"] << 11
                    | o.get("norm_sat", 0) << 12 | o.get("norm_refused", 0) << 13)
        field = {3: "record_length", 4: "run_length", 5: "grid_step", 6: "period_nom",
                 7: "carrier_inc", 8: "carrier_gain", 9: "rate_inc", 10: "rate_nco_gain",
                 11: "scale", 12: "grid_gain", 13: "phase_offset", 14: "lock_level"}.get(word)
        if field is not None:
            return o[field]
        if word == 15:
            return o["slip_ahead"] | o["slip_back"] << 16
        if word == 16:
            return o["dropped"]
        if self.final:
            if word == 17:
                return o["norm_enable"]
            if word == 18:
                return o["norm_start"] | o["norm_length"] << 16
            if word == 19:
                return o["norm_target"]
            if word == 20:
                return o["gain"]
        return 0

    def _access(self, o, n, write, addr, wdata, effects):
        """Register access at its edge. effects collects counter and sticky bit side effects."""
        word = (addr & 0xFF) >> 2
        if not write:
            n["rdata_hold"] = self._read_value(o, addr)
            return
        n["rdata_hold"] = 0
        if word == 1:
            n["run"] = wdata & 1
            if wdata & 2:
                n["lr"] = 1
        elif word == 2:
            effects["status"] = wdata & self.status_mask
        elif word == 3:
            length = wdata & M16
            n["record_length"] = min(max(length, 32), 1024)
            if length != n["record_length"]:
                effects["clamped"] = 1
        elif word == 4:
            n["run_length"] = wdata & M16
        elif word == 5:
            n["grid_step"] = wdata & M32
        elif word == 6:
            n["period_nom"] = max(wdata & M32, ONE)
            if wdata & M32 < ONE:
                effects["clamped"] = 1
        elif word in (7, 8, 9, 12, 13):
            n[("carrier_inc", "carrier_gain", "rate_inc", None, None,
               "grid_gain", "phase_offset")[word - 7]] = wdata & M32
        elif word in (10, 11, 14):
            n[{10: "rate_nco_gain", 11: "scale", 14: "lock_level"}[word]] = wdata & M16
        elif word == 15:
            effects["slip"] = 1
        elif word == 16:
            effects["dropped"] = 1
        elif self.final and word == 17:
            n["norm_enable"] = wdata & 1
        elif self.final and word == 18:
            n["norm_start"] = wdata & 0x3FF
            n["norm_length"] = wdata >> 16 & 0x3FF
        elif self.final and word == 19:
            n["norm_target"] = wdata & M16

    # CORE DOMAIN
    def core_edge(self, tone_a, tone_b, adc_sample0, adc_sample1, rd_ready):
        """One rising edge of clk with the inputs of this cycle (signed values)."""
        o = self.c
        self.events = {}
        self.beat = None
        leaving = 1 if (o["buf"] and rd_ready) else 0
        if leaving:
            self.beat = o["buf"][0]
        if self.core_pin_low:
            self._macro_edge(o)
            self._finish()
            return
        if not o["rst_sync"]:
            n = dict(o)
            n["rst_sync"] = o["rst_meta"]
            n["rst_meta"] = 1
            n["rdq"] = tuple(self.dout)
            self._macro_edge(o)
            self.c = n
            self._finish()
            return

        n = dict(o)
        loop_reset = o["lr"]
        n["lr"] = 0

        # INPUT REGISTERS
        n["a_q"] = tone_a
        n["b_q"] = tone_b
        n["x0_q"] = adc_sample0
        n["x1_q"] = adc_sample1

        # CARRIER NCO
        carrier_inc = o["carrier_inc"]
        c_corr = o["c_corr"]
        theta = o["theta"]
        step = s32(carrier_inc + c_corr)
        half = o["half"]
        n["theta"] = (theta + carrier_inc + c_corr) & M32
        n["c_step"] = step
        n["half"] = step >> 1
        k = theta >> 22
        n["lo_c0"] = COSINE[k]
        n["lo_s0"] = SINE[k]
        k = ((theta + half) & M32) >> 22
        n["lo_c1"] = COSINE[k]
        n["lo_s1"] = SINE[k]

        # CARRIER LOOP
        a_q = o["a_q"]
        ta_c = a_q * o["lo_c0"]
        ta_s = a_q * o["lo_s0"]
        n["ta_c"] = ta_c
        n["ta_s"] = ta_s
        n["c_err"] = s16((-o["ta_s"]) >> 7)
        c_level = o["c_level"]
        n["c_level"] = s16(c_level + (((o["ta_c"] >> 7) - c_level) >> 5))
        c_err = o["c_err"]
        gain = o["carrier_gain"]
        n["c_prop"] = s32(c_err * (gain & M16))
        n["c_inc"] = s32(c_err * (gain >> 16))
        c_int = o["c_int"]
        c_inc = o["c_inc"]
        n["c_int"] = s32(c_int + c_inc)
        n["c_corr"] = s32(c_int + c_inc + o["c_prop"])

        # MIXER
        x0_q = o["x0_q"]
        x1_q = o["x1_q"]
        n["m_i0"] = s16((x0_q * o["lo_c0"]) >> 10)
        n["m_q0"] = s16((-(x0_q * o["lo_s0"])) >> 10)
        n["m_i1"] = s16((x1_q * o["lo_c1"]) >> 10)
        n["m_q1"] = s16((-(x1_q * o["lo_s1"])) >> 10)

        # HALF-BAND DECIMATOR
        for channel, z1, z0 in (("i", o["m_i1"], o["m_i0"]), ("q", o["m_q1"], o["m_q0"])):
            d1, d2, d3, d4, d5 = (o["z1_d1_" + channel], o["z1_d2_" + channel],
                                  o["z1_d3_" + channel], o["z1_d4_" + channel],
                                  o["z1_d5_" + channel])
            n["z1_d1_" + channel] = z1
            n["z1_d2_" + channel] = d1
            n["z1_d3_" + channel] = d2
            n["z1_d4_" + channel] = d3
            n["z1_d5_" + channel] = d4
            n["z0_d1_" + channel] = z0
            n["z0_d2_" + channel] = o["z0_d1_" + channel]
            n["hb_p0_" + channel] = z1 + d5
            n["hb_p2_" + channel] = d1 + d4
            n["hb_p4_" + channel] = d2 + d3
            n["hb_c_" + channel] = o["z0_d2_" + channel]
            n["hb_sum_" + channel] = s32(25 * o["hb_p0_" + channel] - 203 * o["hb_p2_" + channel]
                                         + 1202 * o["hb_p4_" + channel]
                                         + 2048 * o["hb_c_" + channel])
            n["y_" + channel] = s16(o["hb_sum_" + channel] >> 12)

        # TONE B NCO
        theta_b = o["theta_b"]
        theta_b_next = (theta_b + o["rate_inc"] + o["b_corr"]) & M32
        n["theta_b"] = theta_b_next
        k = theta_b >> 22
        n["lo_bc"] = COSINE[k]
        n["lo_bs"] = SINE[k]
        b_q = o["b_q"]
        n["tb_c"] = b_q * o["lo_bc"]
        n["tb_s"] = b_q * o["lo_bs"]
        b_error = s16((-o["tb_s"]) >> 7)
        b_level = o["b_level"]
        n["b_level"] = s16(b_level + (((o["tb_c"] >> 7) - b_level) >> 5))
        n["b_corr"] = s32(b_error * o["rate_nco_gain"])

        # SCALED CARRIER PHASE
        n["s_prod"] = s32((o["scale"] * o["c_step"]) >> 12)
        n["s_acc"] = (o["s_acc"] + o["s_prod"]) & M32
        n["s_ofs"] = (o["s_acc"] + o["phase_offset"]) & M32

        # PHASE ERROR AND PI FILTER
        psi_err = o["psi_err"]
        n["psi_err"] = s32(theta_b_next - o["s_ofs"] - o["grid_phase"])
        e16 = psi_err >> 16
        grid_gain = o["grid_gain"]
        n["g_prop"] = s32(e16 * (grid_gain & M16))
        n["g_inc"] = s32(e16 * (grid_gain >> 16))
        t1 = s32(o["g_int"] - o["g_inc"])
        g_int = t1 if t1 >= ONE else ONE
        t2 = s32(g_int - o["g_prop"])
        period_next = t2 if t2 >= ONE else ONE
        interval_sat = t1 < ONE or t2 < ONE
        n["g_int"] = g_int
        n["period"] = period_next

        # GRID
        length = o["active_length"]
        step = o["active_step"]
        r = o["r"]
        slip_ahead = slip_back = take = wrap = 0
        n["grid_phase"] = (o["ni"] * step) & M32
        r_next = ((r + o["period"] - ONE) if r < ONE else (r - ONE)) & M32
        n["r"] = r_next
        hold = o["slip_hold"]
        n["slip_hold"] = hold - 1 if hold else 0
        if r_next < ONE and not loop_reset:
            limit = step + (step >> 1)
            ni = o["ni"]
            li = o["li"]
            if hold == 0 and psi_err > limit:
                slip_ahead = 1
                index = ni + 1 if ni + 1 != length else 0
                ni_next = index + 1 if index + 1 != length else 0
            elif (hold == 0 and psi_err < -limit and li < length
                  and not (o["after_reset"] and o["grid_active"])):
                slip_back = 1
                index = li
                ni_next = ni
            else:
                index = ni
                ni_next = ni + 1 if ni + 1 != length else 0
            if slip_ahead or slip_back:
                n["slip_hold"] = 2
            wrap = 1 if index < li else 0
            n["mu"] = r_next & M16
            n["pt_valid"] = 1
            n["pt_index"] = index
            n["pt_wrap"] = wrap
            n["li"] = index
            n["ni"] = ni_next
            n["after_reset"] = 0
            if wrap and (not o["grid_active"] or o["grid_remaining"] == 0):
                take = 1
                new_length = o["record_length"]
                n["active_length"] = new_length
                n["active_step"] = o["grid_step"]
                if self.final:
                    n["en_active"] = o["norm_enable"]
                if new_length != length:
                    n["g_int"] = s32(o["period_nom"])
                    n["period"] = o["period_nom"]
                    interval_sat = False
                n["grid_active"] = 1
                n["grid_remaining"] = o["run_length"]
                self.taken.append(o["run_length"] + 1)
            elif wrap:
                n["grid_remaining"] = o["grid_remaining"] - 1
        else:
            n["pt_valid"] = 0
            n["pt_wrap"] = 0
        n["pt_take"] = take

        # RUN VIEW
        # A wrap counted as a fall while the newest take is unreported is an open fall. The report that
        # the newest take started no run turns it into a take, since the run control takes the wrap after
        # such a boundary as a boundary; without an open fall that report ends the view.
        pending = o["takes_pending"]
        newest_report = o["run_boundary"] and pending == 1 and not take
        fall_open = wrap and not take and pending != 0
        if take and o["open_fall"]:
            raise ModelError(f"cycle {self.cycle}: a take behind an open fall")
        if fall_open and o["open_fall"]:
            raise ModelError(f"cycle {self.cycle}: two open falls")
        open_taken = 0
        if newest_report and not o["run_started"]:
            if o["open_fall"] or fall_open:
                open_taken = 1
                n["grid_active"] = 1
                n["grid_remaining"] = o["run_length"]
                self.taken.append(o["run_length"] + 1)
            else:
                n["grid_active"] = 0
        if take or newest_report:
            n["open_fall"] = 0
        elif fall_open:
            n["open_fall"] = 1
        n["takes_pending"] = pending + take + open_taken - o["run_boundary"]
        if not 0 <= n["takes_pending"] <= 3:
            raise ModelError(f"cycle {self.cycle}: {n['takes_pending']} takes in flight")

        # LOOP RESET
        if loop_reset:
            n["theta"] = n["theta_b"] = n["c_int"] = n["c_corr"] = n["b_corr"] = 0
            n["s_acc"] = n["r"] = n["ni"] = n["slip_hold"] = 0
            n["li"] = 1023
            n["after_reset"] = 1
            n["g_int"] = s32(o["period_nom"])
            n["period"] = o["period_nom"]
            interval_sat = False

        # FARROW RESAMPLER
        for channel in "iq":
            xm, x0, x1, x2 = (o["line_xm_" + channel], o["line_x0_" + channel],
                              o["line_x1_" + channel], o["y_" + channel])
            n["line_xm_" + channel] = x0
            n["line_x0_" + channel] = x1
            n["line_x1_" + channel] = x2
            if self.order == 3:
                n["k3_" + channel] = -xm + 3 * x0 - 3 * x1 + x2
                n["k2_" + channel] = 2 * xm - 5 * x0 + 4 * x1 - x2
                n["k1_" + channel] = x1 - xm
            else:
                n["k2_" + channel] = xm - x0 - x1 + x2
                n["k1_" + channel] = -xm - x0 + 3 * x1 - x2
            n["k0_" + channel] = 2 * x0
        if self.order == 3:
            self._farrow_cubic(o, n)
        else:
            self._farrow_parabolic(o, n)
        norm_sat = self._normalizer(o, n) if self.final else 0

        # RUN CONTROL
        run_end = 0
        end_page = end_length = 0
        overrun = dropped = norm_refused = 0
        boundary = start = belongs = 0
        page = o["run_page"]
        if o["a0_valid"]:
            active = o["active"]
            if o["a0_wrap"] and (o["a0_take"] or o["idle_last"]):
                boundary = 1
                if not self.taken:
                    raise ModelError(f"cycle {self.cycle}: a boundary that the grid never took")
                interferograms = self.taken.pop(0)
                if active:
                    run_end = 1
                    end_page = o["run_page"]
                    end_length = o["run_l"]
                    n["active"] = 0
                    self.run_log.append(dict(event="end", cycle=self.cycle, page=end_page,
                                             length=end_length))
                held = self._start_held(o) if o["run"] and self.final else None
                if held == "refused":
                    norm_refused = 1
                if o["run"] and held is None:
                    next_page = o["next_page"]
                    if not o["busy" + str(next_page)]:
                        start = 1
                        n["active"] = 1
                        n["run_page"] = next_page
                        n["next_page"] = 1 - next_page
                        n["busy" + str(next_page)] = 1
                        n["run_l"] = o["active_length"]
                        belongs = 1
                        page = next_page
                        self.run_log.append(dict(event="start", cycle=self.cycle,
                                                 page=next_page, length=o["active_length"],
                                                 interferograms=interferograms))
                    else:
                        dropped = 1
                        overrun = run_end
            elif active:
                belongs = 1
        n["run_boundary"] = boundary
        n["run_started"] = start
        if o["a0_valid"] and o["a0_wrap"]:
            n["idle_last"] = int(boundary and not start)
        n["a1_valid"] = belongs
        n["a1_page"] = page
        n["a1_index"] = o["a0_index"]
        n["a1_i"] = o["a0_i"]
        n["a1_q"] = o["a0_q"]

        # CLEAR
        if o["clearing"]:
            if o["clr_valid"]:
                n["clr_addr"] = o["clr_addr"] + 1
            else:
                n["clr_valid"] = 1
                n["clr_addr"] = 0
            if n["clr_addr"] == 511:
                n["clearing"] = 0
                n["busy0"] = n["busy1"] = 0
        elif o["clr_valid"]:
            n["clr_valid"] = 0

        # ACCUMULATOR PIPELINE
        for name in ("valid", "page", "index", "i", "q"):
            n["a2_" + name] = o["a1_" + name]
            n["a3_" + name] = o["a2_" + name]
        n["rdq"] = tuple(self.dout)
        sum_sat = 0
        if o["a3_valid"]:
            page = o["a3_page"]
            index = o["a3_index"]
            half = index >> 9
            for source in ("a4", "a5", "a6"):
                if (not self.forward_disable and o[source + "_valid"]
                        and o[source + "_page"] == page and o[source + "_index"] == index):
                    base_i = o[source + "_sum_i"]
                    base_q = o[source + "_sum_q"]
                    break
            else:
                base_i = o["rdq"][macro_index(page, 0, half)]
                base_q = o["rdq"][macro_index(page, 1, half)]
                if base_i is UNDEFINED or base_q is UNDEFINED:
                    raise ModelError(f"cycle {self.cycle}: the sum takes an undefined read")
            sum_i = base_i + o["a3_i"]
            sum_q = base_q + o["a3_q"]
            if sum_i > SUM_MAX or sum_i < SUM_MIN or sum_q > SUM_MAX or sum_q < SUM_MIN:
                sum_sat = 1
                sum_i = min(max(sum_i, SUM_MIN), SUM_MAX)
                sum_q = min(max(sum_q, SUM_MIN), SUM_MAX)
            n["a4_sum_i"] = sum_i
            n["a4_sum_q"] = sum_q
        n["a4_valid"] = o["a3_valid"]
        n["a4_page"] = o["a3_page"]
        n["a4_index"] = o["a3_index"]
        for name in ("valid", "page", "index", "sum_i", "sum_q"):
            n["a5_" + name] = o["a4_" + name]
            n["a6_" + name] = o["a5_" + name]

        # DRAIN
        buf = o["buf"]
        in_flight = o["dr_valid"] + o["d2_valid"] + o["d3_valid"]
        source = None
        queued_end = run_end
        if o["seq_active"]:
            source = (o["seq_page"], o["seq_addr"], o["seq_len"])
        elif o["q_valid"]:
            source = (o["q_page"], 0, o["q_len"])
            n["q_valid"] = 0
        elif run_end:
            source = (end_page, 0, end_length)
            queued_end = 0
        if queued_end:
            if n["q_valid"]:
                raise ModelError(f"cycle {self.cycle}: a run ends with the drain queue full")
            n["q_valid"] = 1
            n["q_page"] = end_page
            n["q_len"] = end_length
        n["dr_valid"] = 0
        if source is not None:
            drain_page, address, drain_length = source
            if not o["seq_active"]:
                self.drain_log.append(dict(cycle=self.cycle, page=drain_page,
                                           length=drain_length))
            n["seq_page"] = drain_page
            n["seq_len"] = drain_length
            n["seq_addr"] = address
            n["seq_active"] = 1

            # A point of this page and address in A1 to A3 is written at the capture edge of a read
            # issued now or later, so the read waits until the point has reached A4.
            pending = any(o[stage + "_valid"] and o[stage + "_page"] == drain_page
                          and o[stage + "_index"] == address for stage in ("a1", "a2", "a3"))
            if len(buf) + in_flight - leaving <= 3 and not pending:
                last = 1 if address == drain_length - 1 else 0
                n["dr_valid"] = 1
                n["dr_page"] = drain_page
                n["dr_addr"] = address
                n["dr_last"] = last
                n["seq_addr"] = address + 1
                if last:
                    busy = "busy" + str(drain_page)
                    if not o[busy]:
                        raise ModelError(f"cycle {self.cycle}: drained page was not busy")
                    n["seq_active"] = 0
                    n[busy] = 0
        for name in ("valid", "page", "addr", "last"):
            n["d2_" + name] = o["dr_" + name]
            n["d3_" + name] = o["d2_" + name]
        n["dz_valid"] = o["d3_valid"]
        n["dz_page"] = o["d3_page"]
        n["dz_addr"] = o["d3_addr"]
        if leaving:
            buf = buf[1:]
        if o["d3_valid"]:
            half = o["d3_addr"] >> 9
            data_i = o["rdq"][macro_index(o["d3_page"], 0, half)]
            data_q = o["rdq"][macro_index(o["d3_page"], 1, half)]
            if data_i is UNDEFINED or data_q is UNDEFINED:
                raise ModelError(f"cycle {self.cycle}: the drain takes an undefined read")
            buf = buf + ((((data_q & M32) << 32) | (data_i & M32), o["d3_last"]),)
            if len(buf) > 4:
                raise ModelError(f"cycle {self.cycle}: output buffer overflow")
        n["buf"] = buf

        # MACROS
        self._macro_edge(o)

        # REGISTER BANK
        n["req_meta"] = self.h["req_hold"]
        n["req_sync"] = o["req_meta"]
        n["ack_level"] = o["req_sync"]
        effects = {}
        if o["req_sync"] and not o["ack_level"]:
            h = self.h
            if h["addr_hold"] is None:
                raise ModelError("access with holds never loaded")
            self._access(o, n, h["we_hold"], h["addr_hold"], h["wdata_hold"], effects)
            self.events["access"] = (h["we_hold"], h["addr_hold"], h["wdata_hold"])

        # STICKY BITS AND COUNTERS
        events = dict(slip_ahead=slip_ahead, slip_back=slip_back, overrun=overrun,
                      dropped=dropped, sum_sat=sum_sat, interval_sat=int(interval_sat),
                      run_end=run_end)
        if self.final:
            events.update(norm_sat=norm_sat, norm_refused=norm_refused)
        self._sticky(o, n, effects, events)

        self.events.update(events)
        self.c = n
        self._finish()

    @staticmethod
    def _sticky(o, n, effects, events):
        status_clear = effects.get("status", 0)
        for name, bit in (("overrun", 8), ("sum_sat", 9), ("interval_sat", 10)):
            n[name] = (o[name] & ~(status_clear >> bit) & 1) | events.get(name, 0)
        n["config_clamped"] = (o["config_clamped"] & ~(status_clear >> 11) & 1) \
            | effects.get("clamped", 0)
        ahead, back = (0, 0) if "slip" in effects else (o["slip_ahead"], o["slip_back"])
        n["slip_ahead"] = min(ahead + events.get("slip_ahead", 0), M16)
        n["slip_back"] = min(back + events.get("slip_back", 0), M16)
        drops = 0 if "dropped" in effects else o["dropped"]
        n["dropped"] = min(drops + events.get("dropped", 0), M16)
        if "norm_sat" in o:
            for name, bit in (("norm_sat", 12), ("norm_refused", 13)):
                n[name] = (o[name] & ~(status_clear >> bit) & 1) | events.get(name, 0)

    def _finish(self):
        if self._trace_names is not None:
            self._record()
        self.cycle += 1

    def _farrow_cubic(self, o, n):
        for channel in "iq":
            n["f1_" + channel] = (o["k3_" + channel] * o["mu"]) >> 16
            n["f2_" + channel] = o["f1_" + channel] + o["k2q_s1" if channel == "q" else "k2_s1"]
            n["f3_" + channel] = (o["f2_" + channel] * o["mu_s2"]) >> 16
            n["f4_" + channel] = o["f3_" + channel] + o["k1q_s3" if channel == "q" else "k1_s3"]
            n["f5_" + channel] = (o["f4_" + channel] * o["mu_s4"]) >> 16
            k0 = o["k0q_s5" if channel == "q" else "k0_s5"]
            n[self.farrow_out + "_" + channel] = s16((o["f5_" + channel] + k0) >> 1)
        n["mu_s1"] = o["mu"]
        n["k2_s1"], n["k2q_s1"] = o["k2_i"], o["k2_q"]
        n["k1_s1"], n["k1q_s1"] = o["k1_i"], o["k1_q"]
        n["k0_s1"], n["k0q_s1"] = o["k0_i"], o["k0_q"]
        for stage in range(2, 6):
            previous = str(stage - 1)
            current = str(stage)
            n["mu_s" + current] = o["mu_s" + previous]
            for name in ("k1_s", "k1q_s", "k0_s", "k0q_s"):
                n[name + current] = o[name + previous]
        self._farrow_tags(o, n, 5)

    def _farrow_parabolic(self, o, n):
        for channel in "iq":
            n["f1_" + channel] = (o["k2_" + channel] * o["mu"]) >> 16
            n["f2_" + channel] = o["f1_" + channel] + o["k1q_s1" if channel == "q" else "k1_s1"]
            n["f3_" + channel] = (o["f2_" + channel] * o["mu_s2"]) >> 16
            k0 = o["k0q_s3" if channel == "q" else "k0_s3"]
            n[self.farrow_out + "_" + channel] = s16((o["f3_" + channel] + k0) >> 1)
        n["mu_s1"] = o["mu"]
        n["k1_s1"], n["k1q_s1"] = o["k1_i"], o["k1_q"]
        n["k0_s1"], n["k0q_s1"] = o["k0_i"], o["k0_q"]
        for stage in range(2, 4):
            previous = str(stage - 1)
            current = str(stage)
            n["mu_s" + current] = o["mu_s" + previous]
            for name in ("k0_s", "k0q_s"):
                n[name + current] = o[name + previous]
        self._farrow_tags(o, n, 3)

    def _farrow_tags(self, o, n, stages):
        n["valid_s1"] = o["pt_valid"]
        n["index_s1"] = o["pt_index"]
        n["wrap_s1"] = o["pt_wrap"]
        n["take_s1"] = o["pt_take"]
        for stage in range(2, stages + 1):
            for name in ("valid_s", "index_s", "wrap_s", "take_s"):
                n[name + str(stage)] = o[name + str(stage - 1)]
        last = str(stages)
        out = self.farrow_out
        n[out + "_valid"] = o["valid_s" + last]
        n[out + "_index"] = o["index_s" + last]
        n[out + "_wrap"] = o["wrap_s" + last]
        n[out + "_take"] = o["take_s" + last]

    def _normalizer(self, o, n):
        """F to N1 to A0, the peak finder and the divider. Returns the NORM_SAT event."""
        wrap = o["f_valid"] and o["f_wrap"]

        # GAIN AND SCALING
        gain = o["gain"]
        if wrap:
            gain = o["g_next"] if o["en_active"] else UNITY
            n["gain"] = gain
        for name in ("valid", "index", "wrap", "take"):
            n["n1_" + name] = o["f_" + name]
            n["a0_" + name] = o["n1_" + name]
        saturated = 0
        for channel in "iq":
            n["n1_" + channel] = o["f_" + channel] * gain
            value = (o["n1_" + channel] + 512) >> 10
            clamped = min(max(value, -0x8000), 0x7FFF)
            if clamped != value:
                saturated = 1
            n["a0_" + channel] = clamped

        # MEASURED
        if wrap:
            n["measured"] = 1 if (o["wrap_enabled"] and not o["window_open"]
                                  and not o["divide_busy"] and o["close_fits"]) else 0
            n["wrap_enabled"] = o["norm_enable"]

        # PEAK AND DIVIDE
        if o["norm_enable"]:
            if o["divide_busy"]:
                if o["divide_count"] == 1:
                    n["divide_busy"] = 0
                    n["divide_count"] = 0
                    if o["divide_peak"]:
                        n["g_next"] = min(o["divide_target"] * UNITY // o["divide_peak"],
                                          GAIN_MAX)
                else:
                    n["divide_count"] = o["divide_count"] - 1
            if o["f_valid"]:
                index = o["f_index"]
                limit = o["norm_start"] + o["norm_length"]
                inside = o["norm_start"] <= index < limit
                magnitude = abs(o["f_i"]) + abs(o["f_q"])
                if o["f_wrap"]:
                    peak = magnitude if inside else 0
                else:
                    peak = max(o["peak"], magnitude) if inside else o["peak"]
                n["peak"] = peak
                window_open = 1 if o["f_wrap"] else o["window_open"]
                if window_open and index >= limit:
                    window_open = 0
                    n["divide_busy"] = 1
                    n["divide_count"] = DIVIDE_CYCLES - 1
                    n["divide_peak"] = peak
                    n["divide_target"] = o["norm_target"]
                    n["close_fits"] = 1 if limit + WINDOW_MARGIN <= o["active_length"] else 0
                n["window_open"] = window_open
        return saturated if o["n1_valid"] else 0

    def _start_held(self, o):
        """Why a run start at this boundary is held back, or None."""
        if not o["en_active"]:
            return None
        if o["norm_start"] + o["norm_length"] + WINDOW_MARGIN > o["active_length"]:
            self.run_log.append(dict(event="refused", cycle=self.cycle))
            return "refused"
        if not o["measured"]:
            self.run_log.append(dict(event="waiting", cycle=self.cycle))
            return "waiting"
        return None

    def _macro_edge(self, o):
        """Port captures of the eight macros at this edge, from the registers before it."""
        writes = {}
        if o["clr_valid"]:
            if o["a4_valid"] or o["dz_valid"]:
                raise ModelError(f"cycle {self.cycle}: port 0 used by the clear and another")
            for macro in range(8):
                writes[macro] = (o["clr_addr"], 0)
        if o["a4_valid"]:
            index = o["a4_index"]
            base = o["a4_page"] * 4 + (index >> 9)
            writes[base] = (index & 511, o["a4_sum_i"])
            writes[base + 2] = (index & 511, o["a4_sum_q"])
        if o["dz_valid"]:
            index = o["dz_addr"]
            base = o["dz_page"] * 4 + (index >> 9)
            if base in writes:
                raise ModelError(f"cycle {self.cycle}: port 0 used by accumulator and drain")
            writes[base] = (index & 511, 0)
            writes[base + 2] = (index & 511, 0)
        reads = {}
        if o["a1_valid"]:
            index = o["a1_index"]
            base = o["a1_page"] * 4 + (index >> 9)
            reads[base] = reads[base + 2] = index & 511
        if o["dr_valid"]:
            index = o["dr_addr"]
            base = o["dr_page"] * 4 + (index >> 9)
            if base in reads:
                raise ModelError(f"cycle {self.cycle}: port 1 used by accumulator and drain")
            reads[base] = reads[base + 2] = index & 511
        memory = self.memory
        dout = self.dout
        for macro, address in reads.items():
            write = writes.get(macro)
            if write is not None and write[0] == address:
                dout[macro] = UNDEFINED
            else:
                dout[macro] = memory[macro][address]
        for macro, (address, value) in writes.items():
            memory[macro][address] = value
