"""A hand-off SDC whose port budgets count from another register: every reference pin
is replaced by the clock pin of the first register of the netlist, in name order, that
is neither the named one nor a spare. Writes the copy and prints both pins."""
import re
import sys


def main():
    sdc_in, sdc_out, netlist = sys.argv[1:4]
    text = open(sdc_in).read()
    named = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)))
    if len(named) != 1:
        sys.exit(f"{sdc_in}: {len(named)} reference pins, one expected")
    named = named[0]
    registers = sorted(
        name.lstrip("\\")
        for name in re.findall(r"^\s*sg13g2_s?dfr\w*\s+(\S+)\s*\(", open(netlist).read(), re.M))
    others = [name for name in registers
              if f"{name}/CLK" != named and not name.startswith("spare_")]
    if not others:
        sys.exit(f"{netlist}: no other register")
    other = f"{others[0]}/CLK"
    copy = text.replace(f"-reference_pin [get_pins {{{named}}}]", f"-reference_pin [get_pins {{{other}}}]")
    if copy == text:
        sys.exit("nothing replaced")
    open(sdc_out, "w").write(copy)
    print(f"{named} {other}")


if __name__ == "__main__":
    main()
