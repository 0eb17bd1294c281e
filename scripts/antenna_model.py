# Antenna model of the cells and macros that a layout was made with (openroad -python)
#
# check_antennas judges a net by the ANTENNAGATEAREA and ANTENNADIFFAREA that the LEF gives each pin. This check
# holds those views to what the layout has: every signal input of a cell or macro in use has a gate area (the SRAMs'
# LEFs state none, and the flow's copies give each input 0.06 um2), and an antenna cell's pin has diffusion and no
# gate area (the kit gives sky130_fd_sc_hd__diode_2's pin a gate area, which makes each diode count as a gate).
#
# ODB=FILE checks the masters of the instances in that database; LEFS="TECH.lef CELLS.lef ..." checks every master
# of those LEF files. Any miss, or a database or LEF that gives no master, fails.
import os
import sys

from openroad import Tech

SUPPLY = ('POWER', 'GROUND')


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(area for area, _layer in mterm.getDefaultAntennaModel().getGateArea())


def diff_area(mterm):
    return sum(area for area, _layer in mterm.getDiffArea())


def main():
    tech = Tech()
    db = tech.getDB()
    if os.environ.get('ODB'):
        source = os.environ['ODB']
        db = odb_read(source)
        block = db.getChip().getBlock()
        masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
        diodes = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == 'CORE_ANTENNACELL')
    elif os.environ.get('LEFS'):
        source = os.environ['LEFS']
        for lef in source.split():
            tech.readLef(lef)
        masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
        diodes = None
    else:
        print('[antenna_model] FAIL: set ODB or LEFS')
        return 1
    if not masters:
        print(f'[antenna_model] FAIL: no master in {source}')
        return 1

    misses = []
    gated = diode_pins = 0
    for name in sorted(masters):
        master = masters[name]
        antenna_cell = master.getType() == 'CORE_ANTENNACELL'
        for mterm in master.getMTerms():
            if mterm.getIoType() != 'INPUT' or mterm.getSigType() in SUPPLY:
                continue
            gate, diff = gate_area(mterm), diff_area(mterm)
            if antenna_cell:
                if gate > 0 or diff <= 0:
                    misses.append(f'{name}/{mterm.getName()}: antenna cell pin with gate area {gate:g} and '
                                  f'diffusion {diff:g} um2 (wants no gate and some diffusion)')
                else:
                    diode_pins += 1
            elif gate <= 0:
                misses.append(f'{name}/{mterm.getName()}: input with no gate area')
            else:
                gated += 1
    for miss in misses[:40]:
        print(f'[antenna_model] FAIL: {miss}')
    if len(misses) > 40:
        print(f'[antenna_model] FAIL: {len(misses) - 40} more')
    placed = '' if diodes is None else f', {diodes} antenna cells placed'
    print(f'[antenna_model] {source}: {len(masters)} masters, {gated} inputs with a gate area, '
          f'{diode_pins} antenna cell pins with diffusion only, {len(misses)} misses{placed}')
    print(f'[antenna_model] {"PASS" if not misses else "FAIL"}')
    return 1 if misses else 0


def odb_read(path):
    import odb
    if not os.path.isfile(path):
        print(f'[antenna_model] FAIL: no database {path}')
        sys.exit(1)
    db = odb.dbDatabase.create()
    return odb.read_db(db, path)


if __name__ == '__main__':
    sys.exit(main())
