CONFIG_WRITE = 0x1
CONFIG_READ = 0x2
SCHEDULE_WRITE = 0x3
SCHEDULE_READ = 0x4
LINK_WRITE = 0x5
LINK_READ = 0x6
SEARCH_RESULT = 0x8
TIME_TAG = 0x9
READ_DATA = 0xA

PAYLOAD_WORDS = {CONFIG_WRITE: 1, CONFIG_READ: 0, SCHEDULE_WRITE: 1, SCHEDULE_READ: 0,
                 LINK_WRITE: 8, LINK_READ: 0}

FLAG_DETECTED = 1
FLAG_SHORT_GUARD = 2
FLAG_INVALID_ENTRY = 4


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# INBOUND
def config_write(address, value):
    return [(CONFIG_WRITE << 28) | (address & 0xFF), value & 0xFFFFFFFF]


def config_read(address):
    return [(CONFIG_READ << 28) | (address & 0xFF)]


def schedule_write(slot, entry):
    return [(SCHEDULE_WRITE << 28) | (slot & 0xFF), entry & 0xFFFFFFFF]


def schedule_read(slot):
    return [(SCHEDULE_READ << 28) | (slot & 0xFF)]


def record_words(record):
    """Four 64-bit record words as eight 32-bit payload words, low half first."""
    words = []
    for word in record:
        words += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]
    return words


def record_from_words(words):
    return [words[2 * k] | (words[2 * k + 1] << 32) for k in range(4)]


def link_write(link, record):
    return [(LINK_WRITE << 28) | (link & 0x3F)] + record_words(record)


def link_read(link):
    return [(LINK_READ << 28) | (link & 0x3F)]


def schedule_entry(link, guard, burst):
    return (link & 0x3F) | ((guard & 0xFFFF) << 8) | ((burst & 0xFF) << 24)


def decode_schedule_entry(entry):
    return {"link": field(entry, 5, 0), "guard": field(entry, 23, 8), "burst": field(entry, 31, 24)}


def link_record(capture_offset, code_state, doppler, doppler_rate, carrier_integrator=0,
                code_correction=0):
    return [(capture_offset & 0xFFFF) | ((code_state & 0x3FF) << 16),
            doppler & 0xFFFFFFFF,
            doppler_rate & 0xFFFFFFFF,
            (carrier_integrator & 0xFFFFFFFF) | ((code_correction & 0xFFFFFFFF) << 32)]


def decode_link_record(record):
    return {"capture_offset": field(record[0], 15, 0), "code_state": field(record[0], 25, 16),
            "doppler": field(record[1], 31, 0), "doppler_rate": field(record[2], 31, 0),
            "carrier_integrator": field(record[3], 31, 0),
            "code_correction": field(record[3], 63, 32)}


def parse_inbound(stream):
    """Split (first, data) words into complete packets; returns the packets and the error count."""
    packets = []
    errors = 0
    open_packet = None
    for first, data in stream:
        if first:
            if open_packet is not None:
                errors += 1
            open_packet = None
            kind = field(data, 31, 28)
            if kind not in PAYLOAD_WORDS:
                errors += 1
                continue
            open_packet = [data]
        elif open_packet is None:
            errors += 1
            continue
        else:
            open_packet.append(data)
        if len(open_packet) == 1 + PAYLOAD_WORDS[field(open_packet[0], 31, 28)]:
            packets.append(open_packet)
            open_packet = None
    return packets, errors


# OUTBOUND
def search_result(slot, link, flags, peak_index=0, peak_metric=0, metric_sum=0):
    if flags & (FLAG_SHORT_GUARD | FLAG_INVALID_ENTRY):
        peak_index = peak_metric = metric_sum = 0
    return [(SEARCH_RESULT << 28) | ((slot & 0xFF) << 20) | ((link & 0x3F) << 14) | (flags & 7),
            ((peak_index & 0x7FF) << 16) | (peak_metric & 0x1FFF),
            metric_sum & 0xFFFFFF]


def decode_search_result(words):
    header, peak, total = words
    return {"type": field(header, 31, 28), "slot": field(header, 27, 20),
            "link": field(header, 19, 14), "flags": field(header, 2, 0),
            "peak_index": field(peak, 26, 16), "peak_metric": field(peak, 12, 0),
            "metric_sum": field(total, 23, 0)}


def time_tag(slot, tracking_valid, epoch_count, carrier_cycles, code_chips, code_fraction,
             carrier_phase):
    return [(TIME_TAG << 28) | ((slot & 0xFF) << 20) | (int(bool(tracking_valid)) << 19)
            | (epoch_count & 0xFFFF),
            ((carrier_cycles & 0xFFFF) << 16) | (code_chips & 0x3FF),
            code_fraction & 0xFFFFFFFF,
            carrier_phase & 0xFFFFFFFF]


def decode_time_tag(words):
    header, word1, word2, word3 = words
    return {"type": field(header, 31, 28), "slot": field(header, 27, 20),
            "tracking_valid": field(header, 19, 19), "epoch_count": field(header, 15, 0),
            "carrier_cycles": field(word1, 31, 16), "code_chips": field(word1, 9, 0),
            "code_fraction": word2, "carrier_phase": word3}


def read_data(request_type, address, valid, data):
    """READ_DATA: one data word for a register or schedule entry, eight for a link record."""
    count = 8 if request_type == LINK_READ else 1
    data = list(data) if valid else [0] * count
    assert len(data) == count
    return [(READ_DATA << 28) | ((request_type & 0xF) << 24) | (int(bool(valid)) << 8)
            | (address & 0xFF)] + [word & 0xFFFFFFFF for word in data]


def decode_read_data(words):
    header = words[0]
    return {"type": field(header, 31, 28), "request_type": field(header, 27, 24),
            "valid": field(header, 8, 8), "address": field(header, 7, 0), "data": words[1:]}
