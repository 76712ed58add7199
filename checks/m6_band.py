#!/usr/bin/env python3
import argparse
import bisect
import math
import sys

import layout

# a third of each partition's M6 tracks is left to the top's buses, as a band along a bank's spine edge (its south
# edge in its own frame) and through the codec's middle (Sinter-CWA requirements, Targets; Sinter-CWA specification,
# Floorplan and Spine and M6 band)
LAYER = "M6"
BAND_POSITION = {"cwa_bank": "south", "cwa_codec": "middle"}
BAND_SHARE = 1 / 3
OWN_SHARE = 2 / 3
SUPPLY = ("POWER", "GROUND")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--position", choices=("south", "north", "middle"), help="band position in place of the level's own")
    parser.add_argument("--own-share", type=float, default=OWN_SHARE, help="largest share of M6 track length in use")
    arguments = parser.parse_args()

    try:
        lef = layout.read_lef(layout.platform_lefs())
        design = layout.read_def(arguments.def_file, lef)
    except (layout.LayoutError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    level = design["name"]
    position = arguments.position or BAND_POSITION.get(level)
    if position is None:
        print(f"FAIL no M6 band is defined for {level}")
        return 1

    tracks = [track for track in design["tracks"] if track[0] == LAYER and track[1] == "Y"]
    if len(tracks) != 1:
        print(f"FAIL expected one set of horizontal {LAYER} tracks, found {len(tracks)}")
        return 1
    _, _, start, count, pitch = tracks[0]
    centres = [start + index * pitch for index in range(count)]
    die = design["die"]
    width = die[2] - die[0]

    # own shapes on the band's layer, signal and power apart
    used = {"signal": [[] for _ in centres], "power": [[] for _ in centres]}
    blocked = [False] * count
    shapes = 0
    groups = [(net["use"], net["shapes"]) for net in design["nets"].values()]
    groups += [(net["use"], net["shapes"]) for net in design["special"].values()]
    groups += [(pin["use"], pin["shapes"]) for pin in design["pins"].values()]
    half = round(lef["layers"][LAYER]["width"] * design["units"]) // 2
    for use, net_shapes in groups:
        kind = "power" if use in SUPPLY else "signal"
        for shape in net_shapes:
            if shape[1] != LAYER:
                continue
            if shape[0] == "via":
                shape = (shape[0], shape[1], shape[2] - half, shape[3] - half, shape[4] + half, shape[5] + half)
            shapes += 1
            # a track is taken when a minimum wire on it would stand closer than the track spacing to the shape
            low = bisect.bisect_left(centres, shape[3] - (pitch - half) + 1)
            high = bisect.bisect_right(centres, shape[5] + (pitch - half) - 1)
            for index in range(low, high):
                used[kind][index].append((shape[2], shape[4]))
                if kind == "signal":
                    blocked[index] = True
    routed = any(shape[0] == "wire" for net in design["nets"].values() for shape in net["shapes"])
    if not routed:
        print(f"FAIL no routed signal wires in {arguments.def_file}")
        return 1
    if not any(blocked):
        print(f"FAIL no signal shapes on {LAYER} in {arguments.def_file}")
        return 1

    def track_length(intervals):
        total = 0
        for track in intervals:
            end = None
            for left, right in sorted(track):
                if end is None or left > end:
                    total += right - left
                    end = right
                elif right > end:
                    total += right - end
                    end = right
        return total

    available = count * width
    signal = track_length(used["signal"]) / available
    power = track_length(used["power"]) / available
    both = track_length([a + b for a, b in zip(used["signal"], used["power"])]) / available
    print(f"level {level}: {count} {LAYER} tracks at {pitch} nm over {layout.micron(width, design):.3f} um, {shapes} shapes")
    print(f"{LAYER} track length in use: signals {100 * signal:.2f}%, power {100 * power:.2f}%, both {100 * both:.2f}%")

    # longest run of tracks free of the partition's own signals
    runs = []
    first = None
    for index, taken in enumerate(blocked + [True]):
        if not taken and first is None:
            first = index
        elif taken and first is not None:
            runs.append((first, index - 1))
            first = None
    if position == "south":
        anchor = 0
    elif position == "north":
        anchor = count - 1
    else:
        anchor = count // 2
    band = next((run for run in runs if run[0] <= anchor <= run[1]), None)
    needed = math.ceil(count * BAND_SHARE)
    passed = True
    if band is None:
        print(f"FAIL no free band at the {position} of the partition: track {anchor} carries a signal")
        passed = False
    else:
        size = band[1] - band[0] + 1
        bottom = layout.micron(centres[band[0]], design)
        top = layout.micron(centres[band[1]], design)
        verdict = "ok" if size >= needed else "FAIL"
        passed &= size >= needed
        print(f"{verdict} free band at the {position}: tracks {band[0]} to {band[1]} ({bottom:.3f} to {top:.3f} um), "
              f"{size} of {count}, at least {needed} needed")
        strap_tracks = sum(1 for index in range(band[0], band[1] + 1) if used["power"][index])
        if strap_tracks:
            print(f"note {strap_tracks} band tracks carry power")
    verdict = "ok" if signal <= arguments.own_share else "FAIL"
    passed &= signal <= arguments.own_share
    print(f"{verdict} signal share of {LAYER} track length {100 * signal:.2f}%, at most {100 * arguments.own_share:.1f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
