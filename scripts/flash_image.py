#!/usr/bin/env python3
"""Configuration flash image with the fallback image at address 0 and the main image at 4 MB."""

import argparse
import os
import shutil
import subprocess
import sys

FLASH_MBIT = 128
FLASH_BYTES = FLASH_MBIT * 1024 * 1024 // 8
MAIN_ADDRESS = 0x400000
ERASED = 0xFF


def fail(message):
    sys.exit(f"flash_image: FAIL, {message}")


def check_bitstream(path, limit, name):
    if not os.path.isfile(path):
        fail(f"{name} bitstream {path} not found")
    size = os.path.getsize(path)
    if size == 0:
        fail(f"{name} bitstream {path} is empty")
    if size > limit:
        fail(f"{name} bitstream {path} has {size} bytes, its region holds {limit}")
    with open(path, "rb") as handle:
        head = handle.read(64)
    if b"LFE5U-85F" not in head:
        fail(f"{name} bitstream {path} is not for the LFE5U-85F")


def last_programmed(image, start, end):
    for address in range(end - 1, start - 1, -1):
        if image[address] != ERASED:
            return address
    return None


def first_programmed(image, start, end):
    for address in range(start, end):
        if image[address] != ERASED:
            return address
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fallback", required=True, help="bitstream of the fallback image")
    parser.add_argument("--main", required=True, help="bitstream of the main image")
    parser.add_argument("--output", required=True, help="flash image to write")
    args = parser.parse_args()

    # INPUTS
    ecpmulti = shutil.which("ecpmulti")
    if ecpmulti is None:
        fail("ecpmulti is not installed")
    check_bitstream(args.fallback, MAIN_ADDRESS, "fallback")
    check_bitstream(args.main, FLASH_BYTES - MAIN_ADDRESS, "main")

    # ASSEMBLY
    # ecpmulti places input 0 at address 0 and the next input at the given address.
    command = [ecpmulti, "--flashsize", str(FLASH_MBIT),
               "--input", args.fallback,
               "--input", args.main, "--address", hex(MAIN_ADDRESS),
               "--output", args.output]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"ecpmulti exited with {result.returncode}: {result.stderr.strip()}")

    # LAYOUT CHECK
    # The output is read back, so a change in ecpmulti's placement fails here and is not
    # written to a board.
    if not os.path.isfile(args.output):
        fail(f"ecpmulti wrote no {args.output}")
    with open(args.output, "rb") as handle:
        image = handle.read()
    if len(image) > FLASH_BYTES:
        fail(f"{args.output} has {len(image)} bytes, the flash holds {FLASH_BYTES}")
    if len(image) <= MAIN_ADDRESS:
        fail(f"{args.output} ends at {len(image):#x}, before the main image")

    fallback_start = first_programmed(image, 0, MAIN_ADDRESS)
    fallback_end = last_programmed(image, 0, MAIN_ADDRESS)
    main_start = first_programmed(image, MAIN_ADDRESS, len(image))
    if fallback_start is None or fallback_start > 0x1000:
        fail("no fallback image at the start of the flash")
    if main_start is None or main_start > MAIN_ADDRESS + 0x1000:
        fail(f"no main image at {MAIN_ADDRESS:#x}")
    if b"LFE5U-85F" not in image[fallback_start:fallback_start + 64]:
        fail("the fallback region does not start with a bitstream header")
    if b"LFE5U-85F" not in image[main_start:main_start + 64]:
        fail("the main region does not start with a bitstream header")

    print(f"flash_image: PASS, {args.output}, {len(image)} bytes")
    print(f"  fallback {fallback_start:#08x} to {fallback_end:#08x} from {args.fallback}")
    print(f"  main     {main_start:#08x} to {len(image) - 1:#08x} from {args.main}")
    print(f"  program and erase below {MAIN_ADDRESS:#08x} are refused by the flash controller")


if __name__ == "__main__":
    main()
