#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scdma_model as model
import transmitter


CHANNEL_ENABLE = 0x0008
FRAME_LOAD = 0x000C
CHANNEL_BASE = 0x1000
CHANNEL_STRIDE = 0x100

SCENARIO_KEYS = {"seed", "first_frame", "frames"}
FRAME_KEYS = {"channels"}
CHANNEL_KEYS = {"k", "c", "modulation", "noise_sigma", "active", "dropped", "gain", "chips"}


class ScenarioError(Exception):
    pass


def frame_config_address(channel):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel


def frame_config_value(intervals, codes_per_minislot, modulation, gain):
    return (intervals - 1) | codes_per_minislot << 4 | modulation << 12 | gain << 16


def check_keys(where, entry, allowed, required):
    if not isinstance(entry, dict):
        raise ScenarioError("%s must be an object" % where)
    unknown = set(entry) - allowed
    if unknown:
        raise ScenarioError("%s has unknown keys %s" % (where, sorted(unknown)))
    missing = required - set(entry)
    if missing:
        raise ScenarioError("%s lacks %s" % (where, sorted(missing)))


def integer(where, value, low, high):
    if isinstance(value, bool) or not isinstance(value, int) or not low <= value <= high:
        raise ScenarioError("%s must be an integer from %d to %d, got %r" % (where, low, high, value))
    return value


def modulation_code(where, value):
    if isinstance(value, str):
        if value.lower() not in model.MODULATION_CODES:
            raise ScenarioError("%s names an unknown modulation %r" % (where, value))
        return model.MODULATION_CODES[value.lower()]
    return integer(where, value, 0, 7)


def channel_settings(where, entry):
    check_keys(where, entry, CHANNEL_KEYS, {"k", "c", "modulation"})
    settings = {
        "k": integer(where + ".k", entry["k"], 1, 16),
        "c": integer(where + ".c", entry["c"], 0, 127),
        "modulation": modulation_code(where + ".modulation", entry["modulation"]),
        "noise_sigma": float(entry.get("noise_sigma", 0.0)),
        "active": entry.get("active", True),
        "dropped": entry.get("dropped", False),
    }
    if not isinstance(settings["active"], bool) or not isinstance(settings["dropped"], bool):
        raise ScenarioError("%s: active and dropped must be true or false" % where)
    if settings["noise_sigma"] < 0:
        raise ScenarioError("%s.noise_sigma must not be negative" % where)

    valid = model.settings_valid(settings["k"], settings["c"], settings["modulation"])
    default_gain = 0
    if settings["modulation"] in model.MODULATIONS:
        default_gain = transmitter.chip_gain(settings["modulation"])
    settings["gain"] = integer(where + ".gain", entry.get("gain", default_gain), 0, 255)
    full = model.INTERVAL_CHIPS * settings["k"]
    settings["chips"] = integer(where + ".chips", entry.get("chips", full), 0, full)

    if settings["dropped"] and not settings["active"]:
        raise ScenarioError("%s: a channel that is not active has no frame to drop" % where)
    if settings["active"] and not settings["dropped"]:
        if not valid:
            raise ScenarioError("%s: settings out of range, so the frame must be marked dropped" % where)
        if settings["chips"] < full:
            raise ScenarioError("%s: a short frame must be marked dropped" % where)
    return settings


def read_scenario(path):
    with open(path) as handle:
        scenario = json.load(handle)
    check_keys("scenario", scenario, SCENARIO_KEYS, SCENARIO_KEYS)
    seed = integer("seed", scenario["seed"], 0, 2**63 - 1)
    first_frame = integer("first_frame", scenario["first_frame"], 0, 0xFFFF)
    if not isinstance(scenario["frames"], list) or not scenario["frames"]:
        raise ScenarioError("frames must be a list of at least one frame")

    frames = []
    for index, frame in enumerate(scenario["frames"]):
        check_keys("frames[%d]" % index, frame, FRAME_KEYS, FRAME_KEYS)
        if not isinstance(frame["channels"], dict):
            raise ScenarioError("frames[%d].channels must be an object" % index)
        channels = {}
        for key, entry in frame["channels"].items():
            if key not in {str(channel) for channel in range(model.CHANNELS)}:
                raise ScenarioError("frames[%d] names channel %r" % (index, key))
            channels[int(key)] = channel_settings("frames[%d].channels.%s" % (index, key), entry)
        frames.append(dict(sorted(channels.items())))
    return seed, first_frame, frames


# register writes

def register_writes(first_frame, frames):
    initial = []
    later = []
    configs = {}
    enables = 0
    for index, channels in enumerate(frames):
        writes = []
        for channel, settings in channels.items():
            value = frame_config_value(settings["k"], settings["c"], settings["modulation"], settings["gain"])
            if index == 0 or configs.get(channel) != value:
                writes.append((frame_config_address(channel), value))
                configs[channel] = value
        mask = sum(1 << channel for channel, settings in channels.items() if settings["active"])
        if index == 0 or mask != enables:
            writes.append((CHANNEL_ENABLE, mask))
            enables = mask
        if index == 0:
            writes.append((FRAME_LOAD, first_frame))
            initial = writes
        else:
            later += [(index, address, value) for address, value in writes]
    return initial, later


# frames

def generate(seed, first_frame, frames, report=print):
    rng = np.random.default_rng(seed)
    chip_records = []
    expect_records = []
    frame_records = []
    total_clipped = 0

    for index, channels in enumerate(frames):
        frame_number = (first_frame + index) & 0xFFFF
        chip_records.append(0x80000000 | frame_number)
        streams = {}
        counts = [0] * model.CHANNELS

        for channel, settings in channels.items():
            k = settings["k"]
            c = settings["c"]
            modulation = settings["modulation"]
            sent_bits = None
            if model.settings_valid(k, c, modulation):
                sent = transmitter.transmit_frame(k, c, modulation, frame_number, rng,
                                                  settings["noise_sigma"], settings["gain"])
                chips_i = sent.chips_i
                chips_q = sent.chips_q
                sent_bits = sent.bits
                total_clipped += sent.clipped
                note = "clipped %d" % sent.clipped
            else:
                length = model.INTERVAL_CHIPS * k
                chips_i = rng.integers(-128, 128, length)
                chips_q = rng.integers(-128, 128, length)
                note = "settings out of range"

            count = settings["chips"]
            streams[channel] = channel << 24 | (chips_q[:count] & 0xFF) << 8 | (chips_i[:count] & 0xFF)
            counts[channel] = count

            if settings["active"] and not settings["dropped"]:
                packets = model.decode_frame(chips_i, chips_q, k, c, modulation, settings["gain"], frame_number)
                words = model.partition_words(packets)
                expect_records += [channel << 60 | int(last) << 32 | word for word, last in words]
                errors = bit_errors(packets, sent_bits)
                note += ", %d packets, %d words, %d bit errors against the sent data" % (
                    len(packets), len(words), errors)
            else:
                note += ", no packets expected"
            report("frame %d (number %d) channel %d: K=%d C=%d %s gain %d sigma %g chips %d, %s"
                   % (index, frame_number, channel, k, c, modulation_name(modulation), settings["gain"],
                      settings["noise_sigma"], count, note))

        longest = max(counts) if counts else 0
        for n in range(longest):
            for channel, stream in streams.items():
                if n < len(stream):
                    chip_records.append(int(stream[n]))

        frame_record = frame_number << 96
        for channel, count in enumerate(counts):
            frame_record |= count << 12 * channel
        frame_records.append(frame_record)

    return chip_records, expect_records, frame_records, total_clipped


def modulation_name(code):
    return model.MODULATIONS[code].name if code in model.MODULATIONS else "modulation %d" % code


def bit_errors(packets, sent_bits):
    received = []
    current = []
    for packet in packets:
        current += packet[1:]
        if packet[0] >> 1 & 1:
            received.append(current)
            current = []
    errors = 0
    for words, bits in zip(received, sent_bits):
        for got, want in zip(words, model.pack_words(bits)):
            errors += bin(got ^ want).count("1")
    return errors


# files

def write_hex(path, records, digits, source):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_case.py from %s\n" % source)
        handle.write("%0*x\n" % (digits, len(records)))
        for record in records:
            handle.write("%0*x\n" % (digits, record))


def main():
    parser = argparse.ArgumentParser(description="Write one test case for the top-level testbench.")
    parser.add_argument("scenario")
    parser.add_argument("outdir")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        seed, first_frame, frames = read_scenario(arguments.scenario)
    except (ScenarioError, ValueError, TypeError) as error:
        sys.exit("%s: %s" % (arguments.scenario, error))

    initial, later = register_writes(first_frame, frames)
    chips, expect, frame_records, clipped = generate(seed, first_frame, frames)

    os.makedirs(arguments.outdir, exist_ok=True)
    source = os.path.basename(arguments.scenario)
    write_hex(os.path.join(arguments.outdir, "config.hex"),
              [address << 32 | value for address, value in initial], 12, source)
    write_hex(os.path.join(arguments.outdir, "frame_config.hex"),
              [index << 48 | address << 32 | value for index, address, value in later], 16, source)
    write_hex(os.path.join(arguments.outdir, "chips.hex"), chips, 8, source)
    write_hex(os.path.join(arguments.outdir, "expect.hex"), expect, 16, source)
    write_hex(os.path.join(arguments.outdir, "frames.hex"), frame_records, 28, source)

    print("%d frames, %d chip records, %d expected words, %d clipped chip values, %.1f s"
          % (len(frames), len(chips), len(expect), clipped, time.monotonic() - start))


if __name__ == "__main__":
    main()
