# beaune_ptr block settings for make
DESIGN := beaune_ptr
PLATFORM := asap7
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
