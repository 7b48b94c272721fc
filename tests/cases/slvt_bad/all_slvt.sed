s/\(_ASAP7_75t\)_[LR]\b/\1_SL/g
